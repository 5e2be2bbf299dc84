// Reset synchronizer: handshake reset after two edges, domain reset one edge later
module rap_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic hs_rst_n,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic stage3;

  // No reset on these flops, so the reset is asserted at a clock edge as well as released at one.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // test bypass
  assign hs_rst_n  = test_mode ? rst_n_in : stage2;
  assign rst_n_out = test_mode ? rst_n_in : stage3;

endmodule
