// Drainer: takes closed segments from the four completion queues in round-robin order and streams them to the packer.
// Each segment gets one of eight page lists, which the walker fills from the tail towards the head with one dependent
// link read every two cycles, so the walk can run up to seven segments ahead of the stream. The stream offers each
// segment's header and reads its pages head first from all four banks at one address on the packer's credit, and a
// list goes back to the allocator as a freed chain once its last page's data is registered.
module rap_drainer (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0]        cq_valid,
  input  logic [3:0][24:0]  cq_entry,
  output logic [3:0]        cq_pop,

  output logic              walk_valid,
  output logic [8:0]        walk_addr,
  input  logic              walk_grant,
  input  logic              walk_data_valid,
  input  logic [31:0]       read_data,

  output logic              bank_read_enable,
  output logic [8:0]        bank_read_addr,
  input  logic [3:0][31:0]  bank_read_data,

  output logic              seg_valid,
  input  logic              seg_ready,
  output logic [1:0]        seg_lane,
  output logic [7:0]        seg_well,
  output logic [6:0]        seg_count,
  output logic [1:0]        seg_cause,

  output logic              page_valid,
  output logic [127:0]      page_data,
  output logic [3:0]        page_records,
  output logic              page_last,
  input  logic              page_room,

  output logic              chain_valid,
  input  logic              chain_ready,
  output logic [3:0]        chain_count,
  output logic [7:0][8:0]   chain_pages,

  output logic [9:0]        held_pages,
  output logic              busy
);

  // Eight lists let a long walk start behind a run of short segments from the other lanes
  localparam int LISTS = 8;
  localparam int LIST_BITS = 3;

  // Queue take
  logic [1:0]            queue_last;
  logic [1:0]            queue_pick;
  logic                  take;
  logic                  capture;
  logic [24:0]           taken_entry;

  // Page lists, used in turn; slot 0 holds the tail
  logic [LISTS-1:0]      list_used;
  logic [LISTS-1:0]      list_started;
  logic [LISTS-1:0]      list_walked;
  logic [LISTS-1:0]      list_announced;
  logic [LISTS-1:0]      list_streamed;
  logic [LISTS-1:0]      list_done;
  logic [LISTS-1:0][1:0] list_lane;
  logic [LISTS-1:0][7:0] list_well;
  logic [LISTS-1:0][2:0] list_pages;
  logic [LISTS-1:0][2:0] list_last;
  logic [LISTS-1:0][1:0] list_cause;
  logic [LISTS-1:0][7:0][8:0] list_page;
  logic [LIST_BITS-1:0]  fill_pointer;
  logic [LIST_BITS-1:0]  walk_pointer;
  logic [LIST_BITS-1:0]  header_pointer;
  logic [LIST_BITS-1:0]  stream_pointer;
  logic [LIST_BITS-1:0]  release_pointer;

  // Walker
  logic                  walk_active;
  logic [LIST_BITS-1:0]  walk_list;
  logic [2:0]            walk_remaining;
  logic [2:0]            walk_slot;
  logic [8:0]            walk_next;
  logic                  walk_start;
  logic                  walk_single;
  logic                  walk_follow;
  logic                  walk_issue;
  logic [8:0]            read_link;
  logic                  link_pending;
  logic                  link_more;
  logic [LIST_BITS-1:0]  link_list;
  logic [2:0]            link_slot;

  // Stream
  logic [2:0]            stream_issued;
  logic [2:0]            stream_slot;
  logic                  header_take;
  logic                  page_issue;
  logic                  stream_end;
  logic                  release_list;

  // Page read pipeline
  logic                  fetch_last;
  logic [3:0]            fetch_records;
  logic [LIST_BITS-1:0]  fetch_list;
  logic                  arrive_valid;
  logic                  arrive_last;
  logic [3:0]            arrive_records;
  logic [LIST_BITS-1:0]  arrive_list;
  logic [1:0]            arrive_rotation;
  logic [1:0]            page_rotation;
  logic [3:0][31:0]      page_word;

  // Round robin over the queue heads
  always_comb begin
    queue_pick = '0;
    for (int step = 3; step >= 0; step--) begin
      if (cq_valid[2'(queue_last + 2'(step) + 2'd1)]) begin
        queue_pick = 2'(queue_last + 2'(step) + 2'd1);
      end
    end
  end

  // The pop is registered, so the head stays at the queue's output for the capture in the next cycle
  assign capture = |cq_pop;
  assign take = cq_valid[queue_pick] & ~capture & ~list_used[fill_pointer];
  assign taken_entry = cq_entry[queue_last];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cq_pop <= '0;
      queue_last <= '0;
    end else begin
      cq_pop <= '0;
      if (take) begin
        cq_pop[queue_pick] <= 1'b1;
        queue_last <= queue_pick;
      end
    end
  end

  // Walk start
  assign walk_start = ~walk_active & list_used[walk_pointer] & ~list_started[walk_pointer];
  assign walk_single = list_pages[walk_pointer] == 3'd0;

  // Walk reads: the address of a read is the link of the one before it
  assign read_link = read_data[31:23];
  assign walk_follow = walk_data_valid & link_more;
  assign walk_valid = walk_active & (~link_pending | walk_data_valid);
  assign walk_addr = walk_follow ? read_link : walk_next;
  assign walk_issue = walk_valid & walk_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      link_pending <= 1'b0;
    end else begin
      link_pending <= walk_issue | (link_pending & ~walk_data_valid);
      if (walk_start && !walk_single) begin
        walk_active <= 1'b1;
      end else if (walk_issue && walk_remaining == 3'd1) begin
        walk_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      walk_list <= walk_pointer;
      walk_remaining <= list_pages[walk_pointer];
      walk_slot <= 3'd1;
      walk_next <= list_page[walk_pointer][0];
    end else if (walk_issue) begin
      walk_remaining <= walk_remaining - 3'd1;
      walk_slot <= walk_slot + 3'd1;
    end else if (walk_follow) begin
      walk_next <= read_link;
    end
    if (walk_issue) begin
      link_list <= walk_list;
      link_slot <= walk_slot;
      link_more <= walk_remaining != 3'd1;
    end
  end

  // Headers go in list order, each offered as soon as the one before it has been taken
  assign seg_valid = list_used[header_pointer] & ~list_announced[header_pointer];
  assign seg_lane = list_lane[header_pointer];
  assign seg_well = list_well[header_pointer];
  assign seg_count = 7'({list_pages[header_pointer], list_last[header_pointer]}) + 7'd1;
  assign seg_cause = list_cause[header_pointer];
  assign header_take = seg_valid & seg_ready;

  // Pages go head first, at most one read every two cycles. They do not wait for their header, because the packer
  // takes a header only between packets, and the next segment's first pages must be in its buffer by then.
  assign stream_slot = list_pages[stream_pointer] - stream_issued;
  assign page_issue = list_walked[stream_pointer] & ~list_streamed[stream_pointer] & page_room & ~bank_read_enable;
  assign stream_end = page_issue & (stream_slot == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_issued <= '0;
      bank_read_enable <= 1'b0;
      arrive_valid <= 1'b0;
      page_valid <= 1'b0;
    end else begin
      bank_read_enable <= page_issue;
      arrive_valid <= bank_read_enable;
      page_valid <= arrive_valid;
      if (stream_end) begin
        stream_issued <= '0;
      end else if (page_issue) begin
        stream_issued <= stream_issued + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (page_issue) begin
      bank_read_addr <= list_page[stream_pointer][stream_slot];
      fetch_last <= stream_end;
      fetch_records <= stream_end ? 4'(list_last[stream_pointer]) + 4'd1 : 4'd8;
      fetch_list <= stream_pointer;
    end
    if (bank_read_enable) begin
      arrive_last <= fetch_last;
      arrive_records <= fetch_records;
      arrive_list <= fetch_list;
      arrive_rotation <= bank_read_addr[1:0];
    end
    if (arrive_valid) begin
      page_word <= bank_read_data;
      page_last <= arrive_last;
      page_records <= arrive_records;
      page_rotation <= arrive_rotation;
    end
  end

  // Word k of page p was written to bank (k + p) mod 4
  always_comb begin
    for (int word = 0; word < 4; word++) begin
      page_data[32 * word +: 32] = page_word[2'(word + page_rotation)];
    end
  end

  // Freed chain, tail first. A short segment's pages can all be read before the packer has taken its header, so
  // the list is also held until then, to keep the header's fields.
  assign chain_valid = list_done[release_pointer] & list_announced[release_pointer];
  assign chain_count = 4'(list_pages[release_pointer]) + 4'd1;
  assign chain_pages = list_page[release_pointer];
  assign release_list = chain_valid & chain_ready;

  // List state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_used <= '0;
      list_started <= '0;
      list_walked <= '0;
      list_announced <= '0;
      list_streamed <= '0;
      list_done <= '0;
      fill_pointer <= '0;
      walk_pointer <= '0;
      header_pointer <= '0;
      stream_pointer <= '0;
      release_pointer <= '0;
    end else begin
      for (int list = 0; list < LISTS; list++) begin
        if (capture && fill_pointer == LIST_BITS'(list)) begin
          list_used[list] <= 1'b1;
          list_started[list] <= 1'b0;
          list_walked[list] <= 1'b0;
          list_announced[list] <= 1'b0;
          list_streamed[list] <= 1'b0;
          list_done[list] <= 1'b0;
        end
        if (release_list && release_pointer == LIST_BITS'(list)) begin
          list_used[list] <= 1'b0;
          list_done[list] <= 1'b0;
        end
        if (walk_start && walk_pointer == LIST_BITS'(list)) begin
          list_started[list] <= 1'b1;
          if (walk_single) begin
            list_walked[list] <= 1'b1;
          end
        end
        if (walk_data_valid && !link_more && link_list == LIST_BITS'(list)) begin
          list_walked[list] <= 1'b1;
        end
        if (header_take && header_pointer == LIST_BITS'(list)) begin
          list_announced[list] <= 1'b1;
        end
        if (stream_end && stream_pointer == LIST_BITS'(list)) begin
          list_streamed[list] <= 1'b1;
        end
        if (arrive_valid && arrive_last && arrive_list == LIST_BITS'(list)) begin
          list_done[list] <= 1'b1;
        end
      end
      if (capture) begin
        fill_pointer <= fill_pointer + LIST_BITS'(1);
      end
      if (walk_start) begin
        walk_pointer <= walk_pointer + LIST_BITS'(1);
      end
      if (header_take) begin
        header_pointer <= header_pointer + LIST_BITS'(1);
      end
      if (stream_end) begin
        stream_pointer <= stream_pointer + LIST_BITS'(1);
      end
      if (release_list) begin
        release_pointer <= release_pointer + LIST_BITS'(1);
      end
    end
  end

  // List contents
  always_ff @(posedge clk) begin
    if (capture) begin
      list_page[fill_pointer][0] <= taken_entry[24:16];
      list_pages[fill_pointer] <= taken_entry[15:13];
      list_last[fill_pointer] <= taken_entry[12:10];
      list_cause[fill_pointer] <= taken_entry[9:8];
      list_well[fill_pointer] <= taken_entry[7:0];
      list_lane[fill_pointer] <= queue_last;
    end
    if (walk_data_valid) begin
      list_page[link_list][link_slot] <= read_link;
    end
  end

  // Census
  always_comb begin
    held_pages = '0;
    for (int list = 0; list < LISTS; list++) begin
      if (list_used[list]) begin
        held_pages = held_pages + 10'(list_pages[list]) + 10'd1;
      end
    end
  end

  // Every walk, read and page in flight belongs to a used list, and a popped head is still valid in the capture
  // cycle, so these two terms cover all state that must move.
  assign busy = (|cq_valid) | (|list_used);

  // A walk read returns the entry of a page that is not the head, with the lane and well of its segment and the
  // index that its place in the chain gives
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (rst_n && walk_data_valid) begin
      assert (read_data[22] == 1'b0);
      assert (read_data[21:19] == 3'(list_pages[link_list] - link_slot + 3'd1));
      assert (read_data[18:17] == list_lane[link_list]);
      assert (read_data[16:9] == list_well[link_list]);
      assert (read_data[8:0] == 9'd0);
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
