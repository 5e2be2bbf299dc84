// Duration to log code {exponent, mantissa}, truncating
module rap_quantizer (
  input  logic [11:0] duration,
  output logic [6:0]  code
);

  // exponent from the leading one, mantissa the three bits below it
  always_comb begin
    casez (duration[11:3])
      9'b1????????: code = {4'd9, duration[10:8]};
      9'b01???????: code = {4'd8, duration[9:7]};
      9'b001??????: code = {4'd7, duration[8:6]};
      9'b0001?????: code = {4'd6, duration[7:5]};
      9'b00001????: code = {4'd5, duration[6:4]};
      9'b000001???: code = {4'd4, duration[5:3]};
      9'b0000001??: code = {4'd3, duration[4:2]};
      9'b00000001?: code = {4'd2, duration[3:1]};
      9'b000000001: code = {4'd1, duration[2:0]};
      default:      code = {4'd0, duration[2:0]};
    endcase
  end

endmodule
