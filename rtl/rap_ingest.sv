// Ingest skid buffer of two events, with in_ready from a flop
module rap_ingest (
  input  logic        clk,
  input  logic        hs_rst_n,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [34:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [34:0] out_data,
  input  logic        accept_enable,
  output logic        busy,
  output logic        accepted
);

  logic        head_valid;
  logic        spare_valid;
  logic [34:0] head_data;
  logic [34:0] spare_data;
  logic        take;
  logic        pop;
  logic        head_valid_next;
  logic        spare_valid_next;

  assign take = in_valid && in_ready;
  assign pop  = head_valid && out_ready;

  // occupancy
  assign head_valid_next  = head_valid ? (!pop || spare_valid || take) : take;
  assign spare_valid_next = spare_valid ? !pop : (head_valid && !pop && take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk or negedge hs_rst_n) begin
    if (!hs_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= accept_enable && !(head_valid_next && spare_valid_next);
    end
  end

  // An entry loads the port's data only with a take, so that data which a source changes while in_valid is low goes no
  // further than the entries' inputs: with lanes idle, the pipeline behind them stays quiet.
  always_ff @(posedge clk) begin
    if (pop && spare_valid) begin
      head_data <= spare_data;
    end else if (take && (!head_valid || pop)) begin
      head_data <= in_data;
    end
    if (take && head_valid && !spare_valid && !pop) begin
      spare_data <= in_data;
    end
  end

  assign out_valid = head_valid;
  assign out_data  = head_data;
  assign busy      = head_valid;
  assign accepted  = take;

endmodule
