// One lane's event pipeline on its lane SRAM. An event reads its well's word, takes the newer of the two updates ahead
// of it where the same-well bypass matches, and is written back in one update cycle that also pushes its pair, link
// and close writes. An update that cannot complete is cancelled with the two events behind it, and all three wait in
// the replay buffer to run again from the read stage. Sweeps walk wells 0 to 255 through the empty pipeline and close
// every open segment.
module rap_well_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ev_valid,
  output logic        ev_ready,
  input  logic [34:0] ev_data,
  output logic        accept_enable,
  output logic        sram_read_enable,
  output logic [7:0]  sram_read_addr,
  input  logic [31:0] sram_read_data,
  output logic        sram_write_enable,
  output logic [7:0]  sram_write_addr,
  output logic [31:0] sram_write_data,
  output logic        page_request,
  input  logic        page_grant,
  input  logic [8:0]  grant_page,
  output logic        page_wait,
  input  logic        sweep_start,
  input  logic        flush_start,
  output logic        flush_done,
  output logic        sweeping,
  output logic        pair_valid,
  output logic [1:0]  pair_bank,
  output logic [8:0]  pair_page,
  output logic [31:0] pair_data,
  output logic        pair_upper,
  input  logic        pair_full,
  input  logic        pair_done,
  output logic        link_valid,
  output logic [8:0]  link_page,
  output logic [20:0] link_data,
  input  logic        link_full,
  input  logic        link_done,
  output logic        close_valid,
  output logic [24:0] close_entry,
  input  logic        cq_full,
  output logic [2:0]  spare_pages,
  output logic [9:0]  open_pages,
  output logic [4:0]  closing_pages,
  output logic        busy
);

  // An entry of the read stage and the replay buffer holds either a raw event (payload = base, pulse width,
  // interpulse) or, once it has been through the quantizers, its record in payload bits 15:0.
  typedef struct packed {
    logic        quantized;
    logic [7:0]  well;
    logic        end_of_read;
    logic [25:0] payload;
  } entry_t;

  localparam logic [1:0] FLUSH_IDLE  = 2'd0;
  localparam logic [1:0] FLUSH_DRAIN = 2'd1;
  localparam logic [1:0] FLUSH_SWEEP = 2'd2;
  localparam logic [1:0] FLUSH_CLOSE = 2'd3;

  // post-reset clear
  logic             clearing;
  logic [7:0]       clear_well;

  // read stage, fed by a new event or sweep step through s1, or straight from the replay buffer. A new event is
  // always raw, so s1 holds an entry without its quantized flag.
  logic             s1_valid;
  logic             s1_sweep;
  logic [34:0]      s1_entry;
  logic [34:0]      issue_entry;
  logic             read_valid;
  entry_t           read_entry;
  logic [6:0]       pulse_code;
  logic [6:0]       interpulse_code;
  logic [15:0]      read_record;

  // read data stage
  logic             s2_valid;
  logic             s2_sweep;
  logic [7:0]       s2_well;
  logic             s2_end_of_read;
  logic [15:0]      s2_record;

  // update stage
  logic             s3_valid;
  logic             s3_sweep;
  logic [7:0]       s3_well;
  logic             s3_end_of_read;
  logic [15:0]      s3_record;
  logic             s3_bypass_newer;
  logic             s3_bypass_older;
  logic [31:0]      read_word;

  // bypass of the two previous updates
  logic             bypass_valid;
  logic [7:0]       bypass_well;
  logic [31:0]      bypass_newer_word;
  logic [31:0]      bypass_older_word;

  // well word seen by the update
  logic [31:0]      word;
  logic             word_open;
  logic [8:0]       word_tail;
  logic [2:0]       word_fill;
  logic [15:0]      word_pending;
  logic [2:0]       word_pages;

  // update
  logic             take_page;
  logic [2:0]       fill_next;
  logic [2:0]       pages_next;
  logic [8:0]       tail_next;
  logic             event_close;
  logic             event_pair;
  logic             need_page;
  logic             push_pair;
  logic             push_close;
  logic [2:0]       fill_out;
  logic [8:0]       tail_out;
  logic [2:0]       pages_out;
  logic [15:0]      pending_out;
  logic             open_out;
  logic [31:0]      new_word;
  logic [1:0]       close_cause;
  logic [24:0]      close_new;

  // cancel
  logic             stall_spare;
  logic             stall_link;
  logic             stall_pair;
  logic             stall_close;
  logic             stall;
  logic             withdraw;
  logic             kill;
  logic             commit;
  logic             event_kill;
  logic             sweep_stall;
  logic             take;

  // replay buffer
  entry_t [2:0]     replay_slot;
  entry_t [2:0]     after_s1;
  entry_t [2:0]     after_s2;
  entry_t [2:0]     after_s3;
  logic [1:0]       replay_count;
  logic             replay_wait_spare;
  logic             replay_wait_pair;
  logic             replay_wait_link;
  logic             replay_wait_close;
  logic             replay_blocked;
  logic             replay_ready;
  logic             replay_pop;

  // spare queue
  logic [3:0][8:0]  spare_slot;
  logic [2:0]       spare_count;
  logic [2:0]       spare_count_next;
  logic [1:0]       spare_write_index;
  logic             spare_empty;

  // sweep
  logic [8:0]       sweep_well;
  logic             sweep_wait_pair;
  logic             sweep_wait_close;
  logic             sweep_blocked;
  logic             sweep_issue;
  logic             sweep_begin;
  logic             sweep_end;

  // flush
  logic [1:0]       flush_state;
  logic             drained;
  logic             flush_sweep_begin;

  // close buffer
  logic [1:0][24:0] close_slot;
  logic [1:0][2:0]  close_pairs_ahead;
  logic [1:0][1:0]  close_links_ahead;
  logic [1:0][2:0]  pairs_left;
  logic [1:0][1:0]  links_left;
  logic [1:0]       close_count;
  logic [1:0]       close_write_index;
  logic             close_full;
  logic             close_push;
  logic [2:0]       pairs_outstanding;
  logic [2:0]       pairs_outstanding_next;
  logic [1:0]       links_outstanding;
  logic [1:0]       links_outstanding_next;
  logic [3:0]       close_new_pages;
  logic [3:0]       close_head_pages;
  logic [9:0]       open_pages_update;
  logic [4:0]       closing_pages_keep;
  logic [4:0]       closing_pages_close;

  // post-reset clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing   <= 1'b1;
      clear_well <= 8'd0;
    end else if (clearing) begin
      clearing   <= (clear_well != 8'hFF);
      clear_well <= clear_well + 8'd1;
    end
  end

  // read stage input
  assign replay_blocked = (replay_wait_spare && spare_empty)
                        || (replay_wait_pair && pair_full)
                        || (replay_wait_link && link_full)
                        || (replay_wait_close && close_full);
  assign replay_ready   = (replay_count != 2'd0) && !sweeping && !replay_blocked;
  assign replay_pop     = replay_ready && !kill;
  assign sweep_blocked  = (sweep_wait_pair && pair_full) || (sweep_wait_close && close_full);
  assign sweep_issue    = sweeping && !sweep_well[8] && !sweep_blocked && !kill;
  assign ev_ready       = !clearing && (replay_count == 2'd0) && !sweeping && !kill;

  assign issue_entry    = {sweeping ? sweep_well[7:0] : ev_data[34:27], ev_data[0], ev_data[26:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= sweep_issue || (ev_valid && ev_ready);
    end
  end

  always_ff @(posedge clk) begin
    s1_sweep <= sweeping;
    s1_entry <= issue_entry;
  end

  // A replayed event enters at the read stage, so that a cancel costs three cycles. The s1 register is empty
  // whenever the replay buffer may issue.
  assign read_valid       = s1_valid || replay_ready;
  assign read_entry       = s1_valid ? {1'b0, s1_entry} : replay_slot[0];
  assign sram_read_enable = read_valid;
  assign sram_read_addr   = read_entry.well;

  // quantizers
  rap_quantizer u_quant_pulse (
    .duration (read_entry.payload[23:12]),
    .code     (pulse_code)
  );

  rap_quantizer u_quant_interpulse (
    .duration (read_entry.payload[11:0]),
    .code     (interpulse_code)
  );

  assign read_record = read_entry.quantized ? read_entry.payload[15:0]
                                            : {read_entry.payload[25:24], pulse_code, interpulse_code};

  // read data stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= read_valid && !kill;
    end
  end

  always_ff @(posedge clk) begin
    s2_sweep       <= s1_valid && s1_sweep;
    s2_well        <= read_entry.well;
    s2_end_of_read <= read_entry.end_of_read;
    s2_record      <= read_record;
  end

  // update stage, with the bypass match found a cycle early
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid && !kill;
    end
  end

  always_ff @(posedge clk) begin
    s3_sweep        <= s2_sweep;
    s3_well         <= s2_well;
    s3_end_of_read  <= s2_end_of_read;
    s3_record       <= s2_record;
    s3_bypass_newer <= s3_valid && (s3_well == s2_well);
    s3_bypass_older <= bypass_valid && (bypass_well == s2_well);
    read_word       <= sram_read_data;
  end

  // bypass registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_valid <= 1'b0;
    end else begin
      bypass_valid <= commit;
    end
  end

  always_ff @(posedge clk) begin
    bypass_well       <= s3_well;
    bypass_newer_word <= new_word;
    bypass_older_word <= bypass_newer_word;
  end

  // The update in the previous cycle is not in the read data, and the one before it was written at the edge that
  // captured the read, which leaves the read undefined. Both come from the bypass, the newer first.
  always_comb begin
    if (s3_bypass_newer) begin
      word = bypass_newer_word;
    end else if (s3_bypass_older) begin
      word = bypass_older_word;
    end else begin
      word = read_word;
    end
  end

  assign word_open    = word[31];
  assign word_tail    = word[30:22];
  assign word_fill    = word[21:19];
  assign word_pending = word[18:3];
  assign word_pages   = word[2:0];

  // event update
  assign take_page   = !word_open || (word_fill == 3'd7);
  assign fill_next   = take_page ? 3'd0 : word_fill + 3'd1;
  assign tail_next   = take_page ? spare_slot[0] : word_tail;
  assign event_close = s3_end_of_read || (word_open && (word_fill == 3'd6) && (word_pages == 3'd7));
  assign event_pair  = s3_end_of_read || (word_open && !word_fill[0]);

  always_comb begin
    if (!word_open) begin
      pages_next = 3'd0;
    end else if (word_fill == 3'd7) begin
      pages_next = word_pages + 3'd1;
    end else begin
      pages_next = word_pages;
    end
  end

  // sweep step or event
  assign need_page   = !s3_sweep && take_page;
  assign push_pair   = s3_sweep ? (word_open && !word_fill[0]) : event_pair;
  assign push_close  = s3_sweep ? word_open : event_close;
  assign fill_out    = s3_sweep ? word_fill : fill_next;
  assign tail_out    = s3_sweep ? word_tail : tail_next;
  assign pages_out   = s3_sweep ? word_pages : pages_next;
  assign pending_out = s3_sweep ? word_pending : s3_record;
  assign open_out    = !s3_sweep && !event_close;
  assign new_word    = {open_out, tail_out, fill_out, pending_out, pages_out};
  assign close_cause = {s3_sweep, !s3_sweep && !s3_end_of_read};
  assign close_new   = {tail_out, pages_out, fill_out, close_cause, s3_well};

  // cancel
  assign spare_empty = (spare_count == 3'd0);
  assign close_full  = (close_count == 2'd2);
  assign stall_spare = need_page && spare_empty;
  assign stall_link  = need_page && link_full;
  assign stall_pair  = push_pair && pair_full;
  assign stall_close = push_close && close_full;
  assign stall       = s3_valid && (stall_spare || stall_link || stall_pair || stall_close);
  assign withdraw    = sweep_begin;
  assign kill        = stall || withdraw;
  assign commit      = s3_valid && !kill;
  assign event_kill  = withdraw || (stall && !s3_sweep);
  assign sweep_stall = stall && s3_sweep;
  assign take        = commit && need_page;

  // write-back, or zero while clearing
  assign sram_write_enable = clearing || commit;
  assign sram_write_addr   = clearing ? clear_well : s3_well;
  assign sram_write_data   = clearing ? 32'd0 : new_word;

  // pair or half word to the bank switch
  assign pair_valid = commit && push_pair;
  assign pair_page  = tail_out;
  assign pair_bank  = fill_out[2:1] + tail_out[1:0];
  assign pair_data  = {s3_record, (!s3_sweep && (take_page || word_fill[0])) ? s3_record : word_pending};
  assign pair_upper = !(s3_sweep || take_page || word_fill[0]);

  // link entry of a new page, less the lane and spare fields that the link port adds
  assign link_valid = take;
  assign link_page  = spare_slot[0];
  assign link_data  = {word_tail, !word_open, pages_next, s3_well};

  // Withdrawn events go into the replay buffer ahead of those still waiting, oldest first, and a head that was being
  // read stays where it is. No new event is taken while the buffer holds any, so the pipeline and the buffer together
  // never hold more than three and each shift can drop the last slot.
  always_comb begin
    after_s1 = replay_slot;
    if (s1_valid) begin
      after_s1 = {replay_slot[1], replay_slot[0], {1'b0, s1_entry}};
    end
    after_s2 = after_s1;
    if (s2_valid) begin
      after_s2 = {after_s1[1], after_s1[0], {1'b1, s2_well, s2_end_of_read, 10'd0, s2_record}};
    end
    after_s3 = after_s2;
    if (s3_valid) begin
      after_s3 = {after_s2[1], after_s2[0], {1'b1, s3_well, s3_end_of_read, 10'd0, s3_record}};
    end
  end

  always_ff @(posedge clk) begin
    if (event_kill) begin
      replay_slot <= after_s3;
    end else if (replay_pop) begin
      replay_slot <= {replay_slot[2], replay_slot[2], replay_slot[1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_count      <= 2'd0;
      replay_wait_spare <= 1'b0;
      replay_wait_pair  <= 1'b0;
      replay_wait_link  <= 1'b0;
      replay_wait_close <= 1'b0;
    end else begin
      if (event_kill) begin
        replay_count <= replay_count + {1'b0, s1_valid} + {1'b0, s2_valid} + {1'b0, s3_valid};
      end else if (replay_pop) begin
        replay_count <= replay_count - 2'd1;
      end
      if (stall && !s3_sweep) begin
        replay_wait_spare <= stall_spare;
        replay_wait_pair  <= stall_pair;
        replay_wait_link  <= stall_link;
        replay_wait_close <= stall_close;
      end else if (replay_pop) begin
        replay_wait_spare <= 1'b0;
        replay_wait_pair  <= 1'b0;
        replay_wait_link  <= 1'b0;
        replay_wait_close <= 1'b0;
      end
    end
  end

  // A lane waits for a page while its withdrawn event waits for a spare, and not while its own sweep
  // runs or a sweep start reaches it
  assign page_wait = replay_wait_spare && spare_empty && !sweeping && !sweep_start;

  // spare queue, head in slot 0
  assign spare_count_next  = spare_count + {2'b0, page_grant} - {2'b0, take};
  assign spare_write_index = spare_count[1:0] - {1'b0, take};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (page_grant && (spare_write_index == i[1:0])) begin
        spare_slot[i] <= grant_page;
      end else if (take) begin
        spare_slot[i] <= spare_slot[(i < 3) ? i + 1 : 3];
      end
    end
  end

  // A request allows a grant in the next cycle, so room is counted for the grant that this cycle's request may
  // still bring.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_count  <= 3'd0;
      page_request <= 1'b0;
    end else begin
      spare_count  <= spare_count_next;
      page_request <= ({1'b0, spare_count_next} + {3'b0, page_request}) <= 4'd3;
    end
  end

  assign spare_pages = spare_count;

  // A stalled sweep step rewinds the well counter rather than using the replay buffer, which holds the withdrawn
  // events for the whole sweep.
  assign sweep_begin = !sweeping && !clearing && (sweep_start || flush_sweep_begin);
  assign sweep_end   = commit && s3_sweep && (s3_well == 8'hFF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping         <= 1'b0;
      sweep_well       <= 9'd0;
      sweep_wait_pair  <= 1'b0;
      sweep_wait_close <= 1'b0;
    end else begin
      if (sweep_begin) begin
        sweeping <= 1'b1;
      end else if (sweep_end) begin
        sweeping <= 1'b0;
      end
      if (sweep_begin) begin
        sweep_well       <= 9'd0;
        sweep_wait_pair  <= 1'b0;
        sweep_wait_close <= 1'b0;
      end else if (sweep_stall) begin
        sweep_well       <= {1'b0, s3_well};
        sweep_wait_pair  <= stall_pair;
        sweep_wait_close <= stall_close;
      end else if (sweep_issue) begin
        sweep_well       <= sweep_well + 9'd1;
        sweep_wait_pair  <= 1'b0;
        sweep_wait_close <= 1'b0;
      end
    end
  end

  // host flush
  assign drained = !clearing && !sweeping && !ev_valid && !s1_valid && !s2_valid && !s3_valid
                 && (replay_count == 2'd0);
  assign flush_sweep_begin = (flush_state == FLUSH_DRAIN) && drained;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_start) begin
            flush_state <= FLUSH_DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          if (flush_sweep_begin) begin
            flush_state <= FLUSH_SWEEP;
          end
        end
        FLUSH_SWEEP: begin
          if (sweep_end) begin
            flush_state <= FLUSH_CLOSE;
          end
        end
        FLUSH_CLOSE: begin
          if (close_count == 2'd0) begin
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  // Acceptance stops in the cycle of the flush start, so the last event that the ingest takes is already in its
  // skid register when the drain begins to look at ev_valid.
  assign flush_done    = (flush_state == FLUSH_IDLE);
  assign accept_enable = !clearing && (replay_count == 2'd0) && !sweeping
                       && (((flush_state == FLUSH_IDLE) && !flush_start) || (flush_state == FLUSH_CLOSE));

  // close buffer: each entry counts the pair and link writes still ahead of it
  assign close_push  = commit && push_close;
  assign close_valid = (close_count != 2'd0) && (close_pairs_ahead[0] == 3'd0) && (close_links_ahead[0] == 2'd0)
                     && !cq_full;
  assign close_entry = close_slot[0];

  assign pairs_outstanding_next = pairs_outstanding + {2'b0, pair_valid} - {2'b0, pair_done};
  assign links_outstanding_next = links_outstanding + {1'b0, link_valid} - {1'b0, link_done};
  assign close_write_index      = close_count - {1'b0, close_valid};

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      pairs_left[i] = close_pairs_ahead[i] - {2'b0, pair_done && (close_pairs_ahead[i] != 3'd0)};
      links_left[i] = close_links_ahead[i] - {1'b0, link_done && (close_links_ahead[i] != 2'd0)};
    end
  end

  always_ff @(posedge clk) begin
    if (close_push && (close_write_index == 2'd0)) begin
      close_slot[0] <= close_new;
    end else if (close_valid) begin
      close_slot[0] <= close_slot[1];
    end
    if (close_push && (close_write_index == 2'd1)) begin
      close_slot[1] <= close_new;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_count       <= 2'd0;
      close_pairs_ahead <= '0;
      close_links_ahead <= '0;
      pairs_outstanding <= 3'd0;
      links_outstanding <= 2'd0;
    end else begin
      close_count       <= close_write_index + {1'b0, close_push};
      pairs_outstanding <= pairs_outstanding_next;
      links_outstanding <= links_outstanding_next;
      if (close_push && (close_write_index == 2'd0)) begin
        close_pairs_ahead[0] <= pairs_outstanding_next;
        close_links_ahead[0] <= links_outstanding_next;
      end else if (close_valid) begin
        close_pairs_ahead[0] <= pairs_left[1];
        close_links_ahead[0] <= links_left[1];
      end else begin
        close_pairs_ahead[0] <= pairs_left[0];
        close_links_ahead[0] <= links_left[0];
      end
      if (close_push && (close_write_index == 2'd1)) begin
        close_pairs_ahead[1] <= pairs_outstanding_next;
        close_links_ahead[1] <= links_outstanding_next;
      end else begin
        close_pairs_ahead[1] <= pairs_left[1];
        close_links_ahead[1] <= links_left[1];
      end
    end
  end

  // census, with the late commit selecting between sums formed in parallel
  assign close_new_pages     = push_close ? {1'b0, pages_out} + 4'd1 : 4'd0;
  assign close_head_pages    = close_valid ? {1'b0, close_slot[0][15:13]} + 4'd1 : 4'd0;
  assign open_pages_update   = open_pages + {9'd0, need_page} - {6'd0, close_new_pages};
  assign closing_pages_keep  = closing_pages - {1'b0, close_head_pages};
  assign closing_pages_close = closing_pages_keep + {1'b0, close_new_pages};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_pages    <= 10'd0;
      closing_pages <= 5'd0;
    end else if (commit) begin
      open_pages    <= open_pages_update;
      closing_pages <= closing_pages_close;
    end else begin
      closing_pages <= closing_pages_keep;
    end
  end

  assign busy = clearing || s1_valid || s2_valid || s3_valid || (replay_count != 2'd0) || (close_count != 2'd0)
              || (pairs_outstanding != 3'd0) || (links_outstanding != 2'd0) || sweeping
              || (flush_state != FLUSH_IDLE) || (spare_count != 3'd4);

endmodule
