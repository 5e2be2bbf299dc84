`timescale 1ns / 1ps

// Four-state run of the rap netlist from reset, with a few events and register accesses
module netlist_four_state_tb;

  localparam real CLK_PERIOD     = 12.5;
  localparam real REG_CLK_PERIOD = 50.0;
  localparam real REG_CLK_PHASE  = 7.3;
  localparam int  RST_CYCLES     = 8;
  localparam int  REG_RST_CYCLES = 4;
  localparam int  WINDOW         = 1200;
  localparam int  READY_TIMEOUT  = 600;
  localparam int  REG_TIMEOUT    = 40;
  localparam int  EVENTS         = 6;

  // Clocks
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(REG_CLK_PHASE);
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Ports, every input defined from the start
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic [3:0]  ing_valid = '0;
  logic [34:0] ing_data [4];
  wire  [3:0]  ing_ready;
  wire         host_valid;
  logic        host_ready = 1'b1;
  wire  [63:0] host_data;
  wire         host_last;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [7:0]  scan_out;

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      ing_data[lane] = '0;
    end
  end

  rap dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ing0_valid (ing_valid[0]),
    .ing0_ready (ing_ready[0]),
    .ing0_data  (ing_data[0]),
    .ing1_valid (ing_valid[1]),
    .ing1_ready (ing_ready[1]),
    .ing1_data  (ing_data[1]),
    .ing2_valid (ing_valid[2]),
    .ing2_ready (ing_ready[2]),
    .ing2_data  (ing_data[2]),
    .ing3_valid (ing_valid[3]),
    .ing3_ready (ing_ready[3]),
    .ing3_data  (ing_data[3]),
    .host_valid (host_valid),
    .host_ready (host_ready),
    .host_data  (host_data),
    .host_last  (host_last),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // Resets at the specification's minimum lengths, started together and released between edges
  logic core_checking = 1'b0;
  logic reg_checking = 1'b0;
  real  released;

  initial begin
    #(RST_CYCLES * CLK_PERIOD + CLK_PERIOD / 4) rst_n = 1'b1;
    released = $realtime;
    @(negedge clk);
    core_checking = 1'b1;
  end

  initial begin
    #(REG_RST_CYCLES * REG_CLK_PERIOD + REG_CLK_PERIOD / 4) reg_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_checking = 1'b1;
  end

  // Unknown-value checks
  // Outputs change just after a rising edge, so both domains are sampled at their falling edges. The handshakes
  // must be known in every cycle, and so must reg_rdata, which reads 0 while reg_ack is low. host_data and
  // host_last are specified only while host_valid is high, and scan_out only in scan shift.
  localparam int OUTPUTS = 9;
  string names [OUTPUTS] = '{"ing0_ready", "ing1_ready", "ing2_ready", "ing3_ready", "host_valid", "reg_ack",
                             "reg_rdata", "host_data", "host_last"};
  string scopes [OUTPUTS] = '{"cycles", "cycles", "cycles", "cycles", "cycles", "reg_clk cycles", "reg_clk cycles",
                              "cycles with host_valid", "cycles with host_valid"};
  int    unknown    [OUTPUTS];
  int    samples    [OUTPUTS];
  real   first_seen [OUTPUTS];
  int    idle_last_unknown = 0;
  int    idle_samples = 0;
  int    beats = 0;

  function automatic void sample(int index, logic known);
    samples[index]++;
    if (!known) begin
      if (unknown[index] == 0) begin
        first_seen[index] = $realtime;
      end
      unknown[index]++;
    end
  endfunction

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      samples[index] = 0;
    end
  end

  always @(negedge clk) begin
    if (core_checking) begin
      for (int lane = 0; lane < 4; lane++) begin
        sample(lane, !$isunknown(ing_ready[lane]));
      end
      sample(4, !$isunknown(host_valid));
      if (host_valid === 1'b1) begin
        sample(7, !$isunknown(host_data));
        sample(8, !$isunknown(host_last));
      end else if (host_valid === 1'b0) begin
        idle_samples++;
        idle_last_unknown += $isunknown(host_last);
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_checking) begin
      sample(5, !$isunknown(reg_ack));
      sample(6, !$isunknown(reg_rdata));
    end
  end

  always @(posedge clk) begin
    if (host_valid === 1'b1 && host_ready) begin
      beats++;
    end
  end

  // Event sources
  // Lane n offers six events on wells 3n and 3n + 1, and the third event of each well ends its read, so two
  // packets leave each lane.
  logic sending = 1'b0;
  int   taken [4];

  function automatic logic [34:0] event_word(int lane, int index);
    logic [7:0]  well;
    logic [11:0] pulse_width;
    logic [11:0] interpulse;
    well        = 8'(3 * lane + index % 2);
    pulse_width = 12'(5 + 37 * index + 11 * lane);
    interpulse  = 12'(90 + 301 * index);
    return {well, 2'(index + lane), pulse_width, interpulse, index >= 4};
  endfunction

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      taken[lane] = 0;
    end
  end

  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (ing_valid[lane] && ing_ready[lane] === 1'b1) begin
        taken[lane] <= taken[lane] + 1;
      end
    end
  end

  always @(negedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      ing_valid[lane] <= sending && taken[lane] < EVENTS;
      ing_data[lane]  <= taken[lane] < EVENTS ? event_word(lane, taken[lane]) : '0;
    end
  end

  // The framer stalls one cycle in five
  int cycle = 0;

  always @(negedge clk) begin
    cycle++;
    host_ready <= cycle % 5 != 3;
  end

  // Register accesses, four-phase
  int reg_accesses = 0;
  int reg_failures = 0;

  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    $display("register %s 0x%02h: rdata 0x%08h after %0d reg_clk cycles", write ? "write" : "read ", address, reg_rdata,
             waited);
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < 2 * REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited >= REG_TIMEOUT) begin
      reg_failures++;
    end
    reg_accesses++;
  endtask

  // Sequence
  int  waited;
  int  failed;

  initial begin
    wait (core_checking && reg_checking);
    register_access(1'b0, 8'h00, '0);

    waited = 0;
    while (ing_ready !== 4'b1111 && waited < READY_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    $display("ingest ready on all lanes %0.0f ns after the core reset", $realtime - released);
    sending = 1'b1;

    register_access(1'b0, 8'h02, '0);
    register_access(1'b1, 8'h0C, 32'h0000_0200);
    register_access(1'b0, 8'h04, '0);
    register_access(1'b0, 8'h08, '0);
    register_access(1'b0, 8'h09, '0);
  end

  initial begin
    wait (core_checking);
    repeat (WINDOW) @(negedge clk);
    sending = 1'b0;

    // Report
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (samples[index] == 0) begin
        $display("output %-10s  no %s sampled  FAIL", names[index], scopes[index]);
        failed++;
      end else if (unknown[index] != 0) begin
        $display("output %-10s  unknown in %0d of %0d %s, first at %0.1f ns  FAIL", names[index],
                 unknown[index], samples[index], scopes[index], first_seen[index]);
        failed++;
      end else begin
        $display("output %-10s  known in all %0d %s  pass", names[index], samples[index], scopes[index]);
      end
    end
    $display("note: host_last unknown in %0d of %0d cycles with host_valid low", idle_last_unknown, idle_samples);
    for (int lane = 0; lane < 4; lane++) begin
      if (taken[lane] != EVENTS) begin
        $display("lane %0d took %0d of %0d events  FAIL", lane, taken[lane], EVENTS);
        failed++;
      end
    end
    if (reg_accesses == 0 || reg_failures != 0) begin
      $display("register port: %0d accesses, %0d without an acknowledge  FAIL", reg_accesses, reg_failures);
      failed++;
    end
    $display("four-state: %0d clk cycles after reset, %0d events, %0d beats, %0d register accesses, %0d failed",
             WINDOW, taken[0] + taken[1] + taken[2] + taken[3], beats, reg_accesses, failed);
    $finish;
  end

endmodule
