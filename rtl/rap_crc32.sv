// CRC-32 (IEEE 802.3, reflected) over one 64-bit word, first byte in bits 63:56
module rap_crc32 (
  input  logic [31:0] crc_in,
  input  logic [63:0] data,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // bit-serial form, evaluated only at elaboration
  function automatic logic [31:0] serial_step(logic [31:0] crc, logic [63:0] word);
    logic [31:0] state;
    logic        feedback;
    state = crc;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        feedback = state[0] ^ word[56 - 8 * byte_index + bit_index];
        state = {1'b0, state[31:1]} ^ (feedback ? POLYNOMIAL : 32'h0);
      end
    end
    return state;
  endfunction

  // taps of one output bit over {crc_in, data}
  function automatic logic [95:0] tap_mask(logic [4:0] output_index);
    logic [95:0] mask;
    logic [95:0] single;
    logic [31:0] response;
    mask = '0;
    for (int input_index = 0; input_index < 96; input_index++) begin
      single = 96'b1 << input_index;
      response = serial_step(single[95:64], single[63:0]);
      mask[input_index] = response[output_index];
    end
    return mask;
  endfunction

  // one parity tree per bit keeps the depth near log2 of the taps
  for (genvar output_index = 0; output_index < 32; output_index++) begin : g_bit
    localparam logic [95:0] TAPS = tap_mask(5'(output_index));

    assign crc_out[output_index] = ^(TAPS & {crc_in, data});
  end

endmodule
