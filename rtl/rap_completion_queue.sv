// Completion queue of one lane: the closed segments that wait for the drainer, oldest first.
// The oldest entry is kept in a head register so that the drainer reads it straight from flops, and the younger
// ones wait in a ring of DEPTH - 1 entries behind it. All of it runs on the queue's own clock gate, which opens only
// in a cycle with a push or a pop, so every register must hold its value in any other cycle.
module rap_completion_queue #(
  parameter int DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        push,
  input  logic [24:0] push_entry,
  output logic        full,
  output logic        head_valid,
  output logic [24:0] head_entry,
  input  logic        pop,
  output logic [9:0]  queued_pages
);

  localparam int SLOTS = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(SLOTS);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                     clock_enable;
  logic                     gated_clk;

  logic [SLOTS-1:0][24:0]   ring;
  logic [POINTER_BITS-1:0]  read_pointer;
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [COUNT_BITS-1:0]    count;

  logic                     ring_filled;
  logic                     push_to_head;
  logic                     push_to_ring;
  logic                     pop_from_ring;
  logic [COUNT_BITS-1:0]    count_next;
  logic [9:0]               push_pages;
  logic [9:0]               pop_pages;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(SLOTS - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // Own clock gate
  assign clock_enable = push | pop;

  rap_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gclk        (gated_clk)
  );

  // A push goes to the head register when the queue is empty or its last entry leaves now
  assign ring_filled = count > COUNT_BITS'(1);
  assign pop_from_ring = pop & ring_filled;
  assign push_to_head = push & (~head_valid | (pop & ~ring_filled));
  assign push_to_ring = push & ~push_to_head;
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  // Pages of the entries that move
  assign push_pages = push ? 10'(push_entry[15:13]) + 10'd1 : 10'd0;
  assign pop_pages = pop ? 10'(head_entry[15:13]) + 10'd1 : 10'd0;

  // Control
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      head_valid <= 1'b0;
      full <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      queued_pages <= '0;
    end else begin
      count <= count_next;
      head_valid <= count_next != '0;
      full <= count_next == COUNT_BITS'(DEPTH);
      queued_pages <= queued_pages + push_pages - pop_pages;
      if (pop_from_ring) begin
        read_pointer <= advance(read_pointer);
      end
      if (push_to_ring) begin
        write_pointer <= advance(write_pointer);
      end
    end
  end

  // Entries
  always_ff @(posedge gated_clk) begin
    if (push_to_head) begin
      head_entry <= push_entry;
    end else if (pop_from_ring) begin
      head_entry <= ring[read_pointer];
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (push_to_ring && write_pointer == POINTER_BITS'(slot)) begin
        ring[slot] <= push_entry;
      end
    end
  end

  // The well pipe pushes only on a low full, and the drainer pops only a valid head
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && full));
      assert (!(pop && !head_valid));
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
