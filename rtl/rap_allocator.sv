// Page allocator: owns the free pages and grants them to the lanes' spare queues, one page per cycle at most.
// Free pages wait in the counter of pages never used since reset, in the free list threaded through the link table,
// and in an eight-entry prefetch queue from which the round-robin grant takes its page. The queue is refilled one page
// per cycle, first from a chain freed by the drainer, then from the counter, then by a pop of the list, and the part of
// a chain that does not fit is put on the list with a single link write.
module rap_allocator (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      page_request,
  output logic [3:0]      page_grant,
  output logic [8:0]      grant_page,

  input  logic [3:0]      page_wait,
  output logic            sweep_start,
  input  logic [15:0]     sweep_wait,
  output logic [9:0]      free_count,

  input  logic            chain_valid,
  output logic            chain_ready,
  input  logic [3:0]      chain_count,
  input  logic [7:0][8:0] chain_pages,

  output logic            free_write_valid,
  output logic [8:0]      free_write_page,
  output logic [8:0]      free_write_link,

  output logic            pop_valid,
  output logic [8:0]      pop_addr,
  input  logic            pop_grant,
  input  logic            pop_data_valid,
  // A pop needs only the link field of the entry
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [9:0]      fresh_pages,
  output logic [9:0]      list_pages,
  output logic [3:0]      prefetch_pages,
  output logic [3:0]      chain_waiting_pages
);

  // Prefetch queue
  logic [7:0][8:0] prefetch;
  logic [2:0]      prefetch_head;
  logic [2:0]      prefetch_tail;
  logic [3:0]      prefetch_count;
  logic            queue_room;
  logic            queue_write;
  logic [8:0]      queue_page;

  // Counter of pages never used, 512 when all have been handed out
  logic [9:0]      fresh_page;
  logic            fresh_left;
  logic            fresh_push;

  // Free list
  logic [8:0]      list_head;
  logic [8:0]      read_link;
  logic            pop_busy;
  logic [1:0]      pop_hold;
  logic            list_ready;
  logic            pop_return;

  // Freed chain
  logic [7:0][8:0] chain_store;
  logic [2:0]      chain_index;
  logic [2:0]      chain_head;
  logic            chain_held;
  logic            chain_take;
  logic            chain_push;
  logic            thread;
  logic [9:0]      free_added;

  // Grant
  logic [1:0]      last_lane;
  logic [1:0]      grant_lane;
  logic            grant_fire;

  // Sweep
  logic [15:0]     wait_cycles;
  logic            starving;
  logic            sweep_due;

  // Round robin over the requesting lanes
  always_comb begin
    grant_lane = '0;
    for (int step = 3; step >= 0; step--) begin
      if (page_request[2'(last_lane + 2'(step) + 2'd1)]) begin
        grant_lane = 2'(last_lane + 2'(step) + 2'd1);
      end
    end
  end

  assign grant_fire = page_request[grant_lane] & (prefetch_count != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_grant <= '0;
      last_lane <= '0;
      prefetch_head <= '0;
    end else begin
      page_grant <= '0;
      if (grant_fire) begin
        page_grant[grant_lane] <= 1'b1;
        last_lane <= grant_lane;
        prefetch_head <= prefetch_head + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_fire) begin
      grant_page <= prefetch[prefetch_head];
    end
  end

  // Refill sources, one page per cycle
  assign chain_held = chain_waiting_pages != 4'd0;
  assign fresh_left = ~fresh_page[9];
  assign pop_return = pop_data_valid;
  assign read_link = read_data[31:23];

  // A pop in flight has its slot reserved
  assign queue_room = ~prefetch_count[3] & ~((prefetch_count == 4'd7) & pop_busy);

  // The returning pop owns the write port in its cycle
  assign chain_push = chain_held & queue_room & ~pop_return;
  assign fresh_push = ~chain_held & fresh_left & queue_room;

  // The rest of a chain that does not fit goes on the list, but only when the list head is known
  assign thread = chain_held & ~queue_room & ~pop_busy;

  // A pop reads the head's link, so the next pop may follow in the cycle of its data
  assign list_ready = (list_pages != 10'd0) & ~((list_pages == 10'd1) & pop_busy);
  assign pop_valid = ~chain_held & ~fresh_left & queue_room & list_ready & (~pop_busy | pop_return)
                   & (pop_hold == 2'd0);
  assign pop_addr = pop_return ? read_link : list_head;

  assign queue_write = pop_return | chain_push | fresh_push;

  always_comb begin
    if (pop_return) begin
      queue_page = list_head;
    end else if (chain_push) begin
      queue_page = chain_store[chain_index];
    end else begin
      queue_page = fresh_page[8:0];
    end
  end

  // Prefetch queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_tail <= '0;
      prefetch_count <= '0;
    end else begin
      prefetch_count <= prefetch_count + 4'(queue_write) - 4'(grant_fire);
      if (queue_write) begin
        prefetch_tail <= prefetch_tail + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_write) begin
      prefetch[prefetch_tail] <= queue_page;
    end
  end

  // Counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_page <= '0;
    end else if (fresh_push) begin
      fresh_page <= fresh_page + 10'd1;
    end
  end

  // Free write: the chain's head page links to the old list head, and the first remaining page heads the list
  assign free_write_valid = thread;
  assign free_write_page = chain_store[chain_head];
  assign free_write_link = list_head;

  // Free list. The link port captures a free write of cycle t in the macro at the end of t + 1, so pops are held in
  // cycles t + 1 to t + 3 and the first one is presented only after the second edge that follows that capture.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_pages <= '0;
      pop_busy <= 1'b0;
      pop_hold <= '0;
    end else begin
      list_pages <= list_pages - 10'(pop_return) + (thread ? 10'(chain_waiting_pages) : 10'd0);
      pop_busy <= (pop_valid & pop_grant) | (pop_busy & ~pop_return);
      if (thread) begin
        pop_hold <= 2'd3;
      end else if (pop_hold != 2'd0) begin
        pop_hold <= pop_hold - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (thread) begin
      list_head <= chain_store[chain_index];
    end else if (pop_return) begin
      list_head <= read_link;
    end
  end

  // Freed chain, tail first
  assign chain_ready = ~chain_held;
  assign chain_take = chain_valid & ~chain_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_waiting_pages <= '0;
    end else if (chain_take) begin
      chain_waiting_pages <= chain_count;
    end else if (thread) begin
      chain_waiting_pages <= '0;
    end else if (chain_push) begin
      chain_waiting_pages <= chain_waiting_pages - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (chain_take) begin
      chain_store <= chain_pages;
      chain_index <= '0;
      chain_head <= 3'(chain_count - 4'd1);
    end else if (chain_push) begin
      chain_index <= chain_index + 3'd1;
    end
  end

  // Free-page count: counter range, free list and prefetch queue with the grant register
  always_comb begin
    free_added = '0;
    if (thread) begin
      free_added = 10'(chain_waiting_pages);
    end else if (chain_push) begin
      free_added = 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= 10'd512;
    end else begin
      free_count <= free_count + free_added - 10'(|page_grant);
    end
  end

  // Census
  assign fresh_pages = 10'd512 - fresh_page;
  assign prefetch_pages = prefetch_count + 4'(|page_grant);

  // Page-exhaustion sweep. wait_cycles counts the current cycle, so a limit of 0 acts as 1.
  assign starving = (|page_wait) & (free_count == 10'd0);
  assign sweep_due = starving & (wait_cycles >= sweep_wait);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_cycles <= 16'd1;
      sweep_start <= 1'b0;
    end else begin
      sweep_start <= sweep_due;
      if (starving && !sweep_due) begin
        wait_cycles <= wait_cycles + 16'd1;
      end else begin
        wait_cycles <= 16'd1;
      end
    end
  end

  // A freed chain holds one to eight pages, and the queue never holds more than eight
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!chain_valid || (chain_count != 4'd0 && chain_count <= 4'd8));
      assert (prefetch_count <= 4'd8);
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
