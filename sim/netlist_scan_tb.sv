`timescale 1ns / 1ps

// Scan shift through every chain of the rap netlist
module netlist_scan_tb;

  localparam int  CHAINS         = 8;
  localparam int  MAX_SHIFTS     = 1 << 16;
  localparam int  PATTERN_MARGIN = 64;
  localparam real SHIFT_PERIOD   = 40.0;

  // Clocks and test inputs
  logic              clk = 1'b0;
  logic              reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Both clocks run at 25 MHz and in phase. No chain crosses between them, so their phase does not matter.
  always #(SHIFT_PERIOD / 2) begin
    clk     = ~clk;
    reg_clk = ~reg_clk;
  end

  // Functional ports
  wire        ing0_ready;
  wire        ing1_ready;
  wire        ing2_ready;
  wire        ing3_ready;
  wire        host_valid;
  wire [63:0] host_data;
  wire        host_last;
  wire        reg_ack;
  wire [31:0] reg_rdata;

  // Test mode bypasses the reset synchronizers, so the reset pins act on the flops directly and must stay high
  // for the chains to shift.
  rap dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .ing0_valid (1'b0),
    .ing0_ready (ing0_ready),
    .ing0_data  (35'd0),
    .ing1_valid (1'b0),
    .ing1_ready (ing1_ready),
    .ing1_data  (35'd0),
    .ing2_valid (1'b0),
    .ing2_ready (ing2_ready),
    .ing2_data  (35'd0),
    .ing3_valid (1'b0),
    .ing3_ready (ing3_ready),
    .ing3_data  (35'd0),
    .host_valid (host_valid),
    .host_ready (1'b1),
    .host_data  (host_data),
    .host_last  (host_last),
    .reg_clk    (reg_clk),
    .reg_rst_n  (1'b1),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Shift record
  // stream[k] is the scan_in value captured at shift k + 1. After n shifts the last flop of a chain of length L
  // holds stream[n - L].
  logic [CHAINS-1:0] stream [0:MAX_SHIFTS-1];
  int                length      [CHAINS];
  int                compared    [CHAINS];
  int                mismatches  [CHAINS];
  int                first_error [CHAINS];
  logic              first_value [CHAINS];
  int                shift;
  int                limit;
  int                seed;

  function automatic bit all_found();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      result = length[chain] > result ? length[chain] : result;
    end
    return result;
  endfunction

  // One shift: look at scan_out after the last edge, then present the next input
  task automatic step(input logic [CHAINS-1:0] next);
    @(negedge clk);
    shift++;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0 && scan_out[chain] === 1'b1) begin
        length[chain] = shift;
      end
      if (length[chain] >= 0) begin
        compared[chain]++;
        if (scan_out[chain] !== stream[shift - length[chain]][chain]) begin
          if (mismatches[chain] == 0) begin
            first_error[chain] = shift;
            first_value[chain] = scan_out[chain];
          end
          mismatches[chain]++;
        end
      end
    end
    if (shift >= MAX_SHIFTS) begin
      $display("scan-sim: more than %0d shifts", MAX_SHIFTS);
      $finish;
    end
    stream[shift] = next;
    scan_in = next;
  endtask

  int pattern_end;
  int drain_end;
  int failed;
  int total;

  initial begin
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = MAX_SHIFTS / 4;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain]     = -1;
      compared[chain]   = 0;
      mismatches[chain] = 0;
    end

    // Marker
    // Every flop starts unknown, so the first 1 at a chain's output is the marker, and the shift count at
    // that point is the chain's length. The pattern below confirms it.
    shift     = 0;
    stream[0] = '1;
    scan_in   = '1;
    while (!all_found() && shift <= limit) begin
      step('0);
    end

    // Pattern, longer than the longest chain, then shifted out
    pattern_end = shift + longest() + PATTERN_MARGIN;
    while (shift < pattern_end) begin
      step(CHAINS'($random(seed)));
    end
    drain_end = pattern_end + longest();
    while (shift < drain_end) begin
      step('0);
    end

    // Report
    failed = 0;
    total  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        $display("chain %0d  %-7s  no marker within %0d shifts  FAIL", chain, chain == 7 ? "reg_clk" : "clk", limit);
        failed++;
      end else if (mismatches[chain] != 0) begin
        $display("chain %0d  %-7s  length %0d  %0d of %0d bits wrong, first at shift %0d (%b)  FAIL", chain,
                 chain == 7 ? "reg_clk" : "clk", length[chain], mismatches[chain], compared[chain],
                 first_error[chain], first_value[chain]);
        failed++;
        total += length[chain];
      end else begin
        $display("chain %0d  %-7s  length %0d  %0d bits in order  pass", chain, chain == 7 ? "reg_clk" : "clk",
                 length[chain], compared[chain]);
        total += length[chain];
      end
    end
    $display("scan-sim: %0d flops in %0d chains, %0d shifts at %0.1f ns, %0d failed", total, CHAINS, shift,
             SHIFT_PERIOD, failed);
    $finish;
  end

endmodule
