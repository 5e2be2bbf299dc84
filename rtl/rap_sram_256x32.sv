// 256 x 32 SRAM, port 0 written, port 1 read
module rap_sram_256x32 (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_mask,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  // read data is raw, valid after the falling edge until soon after the next rising edge
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (write_clk),
    .csb0   (!write_enable),
    .web0   (1'b0),
    .wmask0 (write_mask),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (),
    .clk1   (read_clk),
    .csb1   (!read_enable),
    .addr1  (read_addr),
    .dout1  (read_data)
  );

endmodule
