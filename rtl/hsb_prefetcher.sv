module hsb_prefetcher
  import hsb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [BASE_BITS-1:0]   cfg_base,

  input  logic                   prep_valid,
  output logic                   prep_ready,
  input  logic [DESC_BITS-1:0]   prep_desc,

  input  logic                   direct_valid,
  output logic                   direct_ready,
  input  logic [DESC_BITS-1:0]   direct_desc,

  input  logic                   cancel_valid,
  input  logic [DESC_BITS-1:0]   cancel_desc,

  output logic                   head_valid,
  output logic [DESC_BITS-1:0]   head_desc,
  output logic                   head_acquired,
  output logic                   head_has_lines,
  output logic                   head_reserved,
  output logic [2:0]             head_ptr,
  input  logic                   take,
  input  logic                   head_cancel,
  output logic                   cancel_drain,
  output logic                   head_skip,
  output logic                   walk_done,
  output logic [2:0]             walk_done_ptr,
  output logic                   busy,

  output logic                   pm_valid,
  input  logic                   pm_ready,
  output logic [PM_OP_BITS-1:0]  pm_op,
  output logic [PM_REQ_BITS-1:0] pm_data,
  input  logic                   pm_rsp_valid,
  input  logic [PM_RSP_BITS-1:0] pm_rsp_data,

  output logic                   ar_valid,
  input  logic                   ar_ready,
  output logic [ADDR_BITS-1:0]   ar_addr,
  output logic [3:0]             ar_len,

  input  logic                   r_valid,
  input  logic [LINE_BITS-1:0]   r_data,
  input  logic                   r_last,

  input  logic                   pb_rd_en,
  output logic                   pb_rd_grant,
  output logic                   pb_wr_en,
  output logic [7:0]             pb_wr_addr,
  output logic [LINE_BITS-1:0]   pb_wr_data,
  input  logic                   hb_busy,
  output logic                   hb_wr_en,
  output logic [7:0]             hb_wr_addr,
  output logic [HEADER_BITS-1:0] hb_wr_data,

  output logic [8:0]             pf_lines_written,
  input  logic [8:0]             up_lines_done,

  output logic                   up_cmd_valid,
  input  logic                   up_cmd_ready,
  output logic                   up_cmd_discard
);

  localparam int QUEUE_DEPTH = 4;
  localparam int FIFO_DEPTH = 2;
  localparam int STAGE_BITS = 15 * HEADER_BITS;

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_ACQUIRE,
    WALK_PAGES
  } walk_state_t;

  // queue of prepared and direct blocks
  logic [DESC_BITS-1:0] entry_desc [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] entry_direct;
  logic [QUEUE_DEPTH-1:0] entry_cancelled;
  logic [QUEUE_DEPTH-1:0] entry_taken;
  logic [QUEUE_DEPTH-1:0] entry_acquired;
  logic [QUEUE_DEPTH-1:0] entry_lines;
  logic [QUEUE_DEPTH-1:0] entry_reserved;
  logic [QUEUE_DEPTH-1:0] entry_walked;
  logic [QUEUE_DEPTH-1:0] entry_cmd_done;
  logic [QUEUE_DEPTH-1:0] entry_issued;
  logic [QUEUE_DEPTH-1:0] entry_drained;
  logic [QUEUE_DEPTH-1:0] entry_released;
  logic [5:0]             entry_mark [QUEUE_DEPTH];

  logic [2:0] tail_ptr;
  logic [2:0] retire_ptr;
  logic [2:0] take_ptr;
  logic [2:0] walk_ptr;
  logic [2:0] cmd_ptr;

  logic [2:0] queue_count;
  logic       queue_space;
  logic       head_present;
  logic       cancel;
  logic       cancel_step;
  logic [QUEUE_DEPTH-1:0] found;
  logic       found_any;
  logic       push_direct;
  logic       push_prep;
  logic       push;
  logic [DESC_BITS-1:0] push_desc;
  logic [2:0] untaken_count;
  logic [1:0] head_index;
  logic [1:0] walk_index;
  logic [1:0] cmd_index;
  logic [1:0] retire_index;
  logic       retire;
  logic       cmd_pending;
  logic       cmd_fire;
  logic       cmd_skip;
  logic [QUEUE_DEPTH-1:0] untaken;
  logic [QUEUE_DEPTH-1:0] ack_hit;
  logic       head_gone;
  logic       head_drop;

  assign queue_count = tail_ptr - retire_ptr;
  assign queue_space = queue_count != 3'(QUEUE_DEPTH);
  assign untaken_count = tail_ptr - take_ptr;
  assign head_index = take_ptr[1:0];
  assign walk_index = walk_ptr[1:0];
  assign cmd_index = cmd_ptr[1:0];
  assign retire_index = retire_ptr[1:0];

  assign direct_ready = queue_space & !found_any;
  assign prep_ready = queue_space & !direct_valid;
  assign push_direct = direct_valid & queue_space & !found_any;
  assign push_prep = prep_valid & queue_space & !direct_valid;
  assign push = push_direct | push_prep;
  assign push_desc = push_direct ? direct_desc : prep_desc;

  // cancel from an ACK, or from a new-data block of the head's descriptor: a prepared entry that no block
  // has taken leaves the queue, and a take in the same cycle wins
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_ack_hit
    assign untaken[i] = {1'b0, 2'(i - int'(head_index))} < untaken_count;
    assign ack_hit[i] = (cancel_valid & entry_desc[i] == cancel_desc | head_cancel & head_index == 2'(i))
                      & untaken[i] & !entry_direct[i] & !entry_cancelled[i] & !(take & head_index == 2'(i));
    assign found[i] = untaken[i] & !entry_direct[i] & !entry_cancelled[i] & !ack_hit[i]
                    & entry_desc[i] == direct_desc;
  end

  // a block that is not at the head cancels the entries ahead of its own one at a time, and a block
  // with no entry in the queue cancels every untaken one and waits for a direct entry
  assign found_any = found != '0;
  assign cancel = direct_valid & head_present & !found_any;
  assign cancel_step = direct_valid & found_any & !found[head_index];

  // a cancelled head is stepped over, and lane control waits a cycle for the head status
  assign head_gone = entry_cancelled[head_index] | ack_hit[head_index];
  assign head_drop = head_present & head_gone & !cancel & !cancel_step & !take;
  assign head_skip = head_drop | cancel_step;

  // head status for lane control, registered to keep the queue muxes off the first-beat path
  assign head_present = take_ptr != tail_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_present & !head_gone;
    end
  end

  always_ff @(posedge clk) begin
    head_desc <= entry_desc[head_index];
    head_acquired <= entry_acquired[head_index];
    head_has_lines <= entry_lines[head_index];
    head_reserved <= entry_reserved[head_index];
    head_ptr <= take_ptr;
  end

  // walker
  walk_state_t walk_state;
  logic                 request_sent;
  logic [PAGE_BITS-1:0] page_q;
  logic [PAGE_BITS-1:0] tail_q;
  logic [5:0]           tail_lines_q;
  logic [PAGE_BITS-1:0] next_page_q;
  logic [1:0]           unit_q;
  logic                 page_is_tail_q;
  logic                 link_needed;
  logic                 link_waiting;
  logic                 link_ready_q;
  logic [BASE_BITS-1:0] base_q;

  logic                 walk_active;
  logic                 rsp_granted;
  logic [PAGE_BITS-1:0] rsp_head;
  logic [PAGE_BITS-1:0] rsp_tail;
  logic                 rsp_stored;
  logic [4:0]           burst_lines;
  logic                 burst_last_in_page;
  logic                 burst_pending;
  logic                 issue_allowed;
  logic                 issue;
  logic                 walk_finish;
  logic                 walk_step;
  logic                 walk_halted;
  logic                 walk_stop;
  logic                 walk_drop;
  logic                 walk_advance;

  assign walk_active = walk_ptr != tail_ptr;
  assign rsp_granted = pm_rsp_data[32];
  assign rsp_head = pm_rsp_data[11:0];
  assign rsp_tail = pm_rsp_data[23:12];
  assign rsp_stored = pm_rsp_data[31:29] != DESC_EMPTY;

  // burst size of the current unit
  always_comb begin
    burst_lines = 5'd16;
    burst_last_in_page = unit_q[0];
    if (page_is_tail_q) begin
      if (unit_q[0]) begin
        burst_lines = 5'(tail_lines_q - 6'd16);
      end else if (tail_lines_q <= 6'd16) begin
        burst_lines = tail_lines_q[4:0];
        burst_last_in_page = 1'b1;
      end
    end
  end

  assign burst_pending = walk_state == WALK_PAGES && !unit_q[1];
  assign ar_valid = burst_pending & issue_allowed & !entry_cancelled[walk_index];
  assign issue = ar_valid & ar_ready;
  assign ar_addr = {base_q, page_q, unit_q[0], 4'd0, 6'd0};
  assign ar_len = 4'(burst_lines - 5'd1);

  // page manager requests: the walker, and the release of cancelled blocks once their beats are in
  logic                   walk_request;
  logic [PM_OP_BITS-1:0]  walk_op;
  logic [PM_REQ_BITS-1:0] walk_data;
  logic                   walk_accept;
  logic                   walk_rsp;
  logic                   release_request;
  logic                   release_rsp;
  logic                   release_sent_q;
  logic                   pm_busy_q;
  logic                   owner_release_q;
  logic [QUEUE_DEPTH-1:0] release_want;
  logic [1:0]             release_pick;
  logic [1:0]             release_index_q;

  always_comb begin
    walk_request = 1'b0;
    walk_op = PM_ACQUIRE;
    walk_data = '0;
    if (walk_state == WALK_ACQUIRE) begin
      walk_request = !request_sent & !entry_cancelled[walk_index];
      walk_data[11:0] = entry_desc[walk_index];
      walk_data[47] = entry_direct[walk_index];
    end else if (walk_state == WALK_PAGES) begin
      walk_request = link_needed & !entry_cancelled[walk_index];
      walk_op = PM_LINK_READ;
      walk_data[11:0] = page_q;
    end
  end

  assign release_want = entry_cancelled & entry_acquired & entry_drained & ~entry_released;
  assign release_request = release_want != '0 && !release_sent_q;

  always_comb begin
    release_pick = '0;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (release_want[i]) begin
        release_pick = 2'(i);
      end
    end
  end

  assign pm_valid = !pm_busy_q & (release_request | walk_request);
  assign pm_op = release_request ? PM_RELEASE : walk_op;
  assign pm_data = release_request ? {1'b0, RELEASE_KEEP, 4'(BLOCK_PAGES), 29'd0, entry_desc[release_pick]}
                                   : walk_data;
  assign walk_accept = pm_valid & pm_ready & !release_request;
  assign walk_rsp = pm_rsp_valid & !owner_release_q;
  assign release_rsp = pm_rsp_valid & owner_release_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pm_busy_q <= 1'b0;
      owner_release_q <= 1'b0;
      release_sent_q <= 1'b0;
    end else begin
      if (pm_valid && pm_ready) begin
        pm_busy_q <= 1'b1;
        owner_release_q <= release_request;
        release_sent_q <= release_request;
        release_index_q <= release_pick;
      end
      if (pm_rsp_valid) begin
        pm_busy_q <= 1'b0;
      end
      if (release_rsp) begin
        release_sent_q <= 1'b0;
      end
    end
  end

  assign walk_finish = issue & burst_last_in_page & page_is_tail_q;

  // a cancelled walk issues nothing more; once its beats are in it ends with a line of one group marked
  // last, so that the unpacker finds the end of the lines already written
  assign walk_halted = walk_state == WALK_PAGES && entry_cancelled[walk_index];
  assign walk_drop = walk_state == WALK_ACQUIRE && entry_cancelled[walk_index]
                     && (!request_sent || (walk_rsp && !rsp_granted));

  assign walk_step = walk_state == WALK_PAGES && unit_q[1] && link_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      request_sent <= 1'b0;
      unit_q <= '0;
      link_needed <= 1'b0;
      link_waiting <= 1'b0;
      link_ready_q <= 1'b0;
    end else begin
      if (walk_accept && walk_state == WALK_ACQUIRE) begin
        request_sent <= 1'b1;
      end
      if (walk_rsp) begin
        request_sent <= 1'b0;
      end

      case (walk_state)
        WALK_IDLE: begin
          if (walk_active && !entry_cancelled[walk_index]) begin
            walk_state <= WALK_ACQUIRE;
          end
        end
        WALK_ACQUIRE: begin
          if (walk_drop) begin
            walk_state <= WALK_IDLE;
          end else if (walk_rsp && rsp_granted) begin
            walk_state <= (rsp_stored && !entry_cancelled[walk_index]) ? WALK_PAGES : WALK_IDLE;
          end
        end
        WALK_PAGES: begin
          if (walk_finish || walk_stop) begin
            walk_state <= WALK_IDLE;
          end
        end
        default: begin
          walk_state <= WALK_IDLE;
        end
      endcase

      // unit 2 means both units issued, waiting for the link
      if (walk_state == WALK_ACQUIRE && walk_rsp) begin
        unit_q <= '0;
        link_needed <= rsp_head != rsp_tail;
        link_ready_q <= 1'b0;
      end else if (walk_step) begin
        unit_q <= '0;
        link_needed <= next_page_q != tail_q;
        link_ready_q <= 1'b0;
      end else if (issue) begin
        unit_q <= burst_last_in_page ? 2'd2 : 2'd1;
      end

      if (walk_state == WALK_PAGES && walk_accept) begin
        link_needed <= 1'b0;
        link_waiting <= 1'b1;
      end
      if (link_waiting && walk_rsp) begin
        link_waiting <= 1'b0;
        link_ready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_state == WALK_ACQUIRE && walk_rsp) begin
      page_q <= rsp_head;
      page_is_tail_q <= rsp_head == rsp_tail;
      tail_q <= rsp_tail;
      tail_lines_q <= {1'b0, pm_rsp_data[28:24]} + 6'd1;
      base_q <= cfg_base;
    end else if (walk_step) begin
      page_q <= next_page_q;
      page_is_tail_q <= next_page_q == tail_q;
    end
    if (link_waiting && walk_rsp) begin
      next_page_q <= pm_rsp_data[11:0];
    end
  end

  // queue bookkeeping
  assign cmd_pending = cmd_ptr != tail_ptr;
  assign up_cmd_discard = entry_cancelled[cmd_index];
  assign up_cmd_valid = cmd_pending & entry_lines[cmd_index]
                      & (entry_cancelled[cmd_index] | entry_taken[cmd_index] | cmd_ptr == take_ptr);
  assign cmd_fire = up_cmd_valid & up_cmd_ready;
  assign cmd_skip = cmd_pending & entry_walked[cmd_index] & !entry_lines[cmd_index];

  logic retire_ready;

  assign retire_ready = retire_ptr != tail_ptr && entry_walked[retire_index] && entry_cmd_done[retire_index];
  assign retire = retire_ready && (entry_taken[retire_index]
                                   || (entry_cancelled[retire_index]
                                       && (!entry_acquired[retire_index] || entry_released[retire_index])));
  assign walk_done = retire & entry_taken[retire_index];
  assign walk_done_ptr = retire_ptr;

  // a head whose stream was already started must be drained by lane control; a head is always given its
  // command the cycle after it is acquired, before lane control can see it, so a cancelled head drains too
  assign cancel_drain = (cancel | cancel_step | ack_hit[head_index])
                      & head_present & entry_lines[head_index] & !entry_cancelled[head_index]
                      & (entry_cmd_done[head_index] | (cmd_fire & cmd_ptr == take_ptr));

  // beats issued and received, so that a cancelled entry is released once its own beats are in
  logic [5:0] beats_issued_q;
  logic [5:0] beats_issued_next;
  logic [5:0] beats_received_q;

  assign beats_issued_next = beats_issued_q + (issue ? 6'(burst_lines) : 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_issued_q <= '0;
      beats_received_q <= '0;
    end else begin
      beats_issued_q <= beats_issued_next;
      beats_received_q <= beats_received_q + 6'(r_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      entry_mark[walk_index] <= beats_issued_next;
    end
  end

  assign walk_advance = (walk_state == WALK_IDLE && walk_active && entry_cancelled[walk_index])
                        || (walk_state == WALK_ACQUIRE && walk_rsp && rsp_granted
                            && (!rsp_stored || entry_cancelled[walk_index]))
                        || walk_drop || walk_finish || walk_stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_ptr <= '0;
      retire_ptr <= '0;
      take_ptr <= '0;
      walk_ptr <= '0;
      cmd_ptr <= '0;
      entry_direct <= '0;
      entry_cancelled <= '0;
      entry_taken <= '0;
      entry_acquired <= '0;
      entry_lines <= '0;
      entry_reserved <= '0;
      entry_walked <= '0;
      entry_cmd_done <= '0;
      entry_issued <= '0;
      entry_drained <= '0;
      entry_released <= '0;
    end else begin
      // the direct block waits for a free entry, the blocks ahead of it are cancelled at once
      if (cancel) begin
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          if (untaken[i]) begin
            entry_cancelled[i] <= 1'b1;
          end
        end
        take_ptr <= tail_ptr;
      end else if (cancel_step) begin
        entry_cancelled[head_index] <= 1'b1;
        take_ptr <= take_ptr + 3'd1;
      end else if (take) begin
        entry_taken[head_index] <= 1'b1;
        take_ptr <= take_ptr + 3'd1;
      end else if (head_drop) begin
        take_ptr <= take_ptr + 3'd1;
      end
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (ack_hit[i]) begin
          entry_cancelled[i] <= 1'b1;
        end
      end

      if (walk_state == WALK_ACQUIRE && walk_rsp && rsp_granted) begin
        entry_acquired[walk_index] <= 1'b1;
        entry_reserved[walk_index] <= pm_rsp_data[33];
        entry_lines[walk_index] <= rsp_stored & !entry_cancelled[walk_index];
      end

      if (walk_advance) begin
        entry_walked[walk_index] <= 1'b1;
        walk_ptr <= walk_ptr + 3'd1;
      end

      // an entry is drained once it can issue no more and the beats issued up to its end are in
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if ((entry_walked[i] || (walk_halted && walk_index == 2'(i)))
            && (!entry_issued[i] || beats_received_q == entry_mark[i])) begin
          entry_drained[i] <= 1'b1;
        end
      end
      if (issue) begin
        entry_issued[walk_index] <= 1'b1;
      end
      if (release_rsp) begin
        entry_released[release_index_q] <= 1'b1;
      end

      if (cmd_fire || cmd_skip) begin
        entry_cmd_done[cmd_index] <= 1'b1;
        cmd_ptr <= cmd_ptr + 3'd1;
      end

      if (retire) begin
        retire_ptr <= retire_ptr + 3'd1;
      end

      if (push) begin
        entry_direct[tail_ptr[1:0]] <= push_direct;
        entry_cancelled[tail_ptr[1:0]] <= 1'b0;
        entry_taken[tail_ptr[1:0]] <= 1'b0;
        entry_acquired[tail_ptr[1:0]] <= 1'b0;
        entry_lines[tail_ptr[1:0]] <= 1'b0;
        entry_reserved[tail_ptr[1:0]] <= 1'b0;
        entry_walked[tail_ptr[1:0]] <= 1'b0;
        entry_cmd_done[tail_ptr[1:0]] <= 1'b0;
        entry_issued[tail_ptr[1:0]] <= 1'b0;
        entry_drained[tail_ptr[1:0]] <= 1'b0;
        entry_released[tail_ptr[1:0]] <= 1'b0;
        tail_ptr <= tail_ptr + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_desc[tail_ptr[1:0]] <= push_desc;
    end
  end

  // issue rule
  // one burst is outstanding at a time, so the unpacker gets every cycle between bursts; room is a registered
  // flag for a full unit, settled long before the burst's last beat, and a short last unit loses at most a
  // few lines of lookahead
  logic [8:0] alloc_count_q;
  logic [8:0] alloc_count_next;
  logic [8:0] ring_used;
  logic       room_ok_q;
  logic       burst_open_q;
  logic [1:0] stage_reserved_q;
  logic [1:0] stage_loaded_q;
  logic [3:0] stage_count_q [2];
  logic       stage_alloc_q;
  logic       stage_fill_q;
  logic       stage_drain_q;
  logic [3:0] entry_index_q;
  logic [STAGE_BITS-1:0] stage_data_q [2];
  logic       expect_header_q;
  logic       header_beat;
  logic       data_beat;

  assign alloc_count_next = alloc_count_q + (issue ? 9'(burst_lines) - 9'd1 : 9'd0) + 9'(walk_stop);
  assign ring_used = alloc_count_q - up_lines_done;
  assign issue_allowed = !burst_open_q && !stage_reserved_q[stage_alloc_q] && room_ok_q;

  // closing line of a cancelled walk, a header beat and a data beat of its own once no beat is due
  logic                   inject_header_q;
  logic                   inject_data_q;
  logic                   beat_valid;
  logic                   beat_last;
  logic [HEADER_BITS-1:0] header_in;

  assign walk_stop = walk_halted && !link_waiting && issue_allowed;
  assign beat_valid = r_valid | inject_header_q | inject_data_q;
  assign beat_last = inject_data_q | (r_last & !inject_header_q);
  assign header_in = inject_header_q ? {1'b1, 30'd0, 3'd1} : r_data[HEADER_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_header_q <= 1'b0;
      inject_data_q <= 1'b0;
    end else begin
      inject_header_q <= walk_stop;
      inject_data_q <= inject_header_q;
    end
  end

  assign header_beat = beat_valid & expect_header_q;
  assign data_beat = beat_valid & !expect_header_q;

  // header staging and entry writes
  logic stage_write;
  logic stage_free;
  logic [3:0] stage_count;

  assign stage_count = stage_count_q[stage_drain_q];
  assign stage_write = stage_loaded_q[stage_drain_q] && stage_count != 4'd0 && !hb_busy;
  assign stage_free = stage_loaded_q[stage_drain_q]
                      && (stage_count == 4'd0 || (stage_write && entry_index_q == stage_count - 4'd1));
  assign hb_wr_en = stage_write;
  assign hb_wr_data = stage_data_q[stage_drain_q][HEADER_BITS-1:0];

  logic [8:0] header_count_q;
  logic [8:0] data_count_q;

  assign hb_wr_addr = header_count_q[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_count_q <= '0;
      room_ok_q <= 1'b1;
      burst_open_q <= 1'b0;
      stage_reserved_q <= '0;
      stage_loaded_q <= '0;
      stage_alloc_q <= 1'b0;
      stage_fill_q <= 1'b0;
      stage_drain_q <= 1'b0;
      entry_index_q <= '0;
      expect_header_q <= 1'b1;
      header_count_q <= '0;
    end else begin
      alloc_count_q <= alloc_count_next;
      room_ok_q <= ring_used <= 9'd241;
      if (issue) begin
        burst_open_q <= 1'b1;
      end else if (r_valid && r_last) begin
        burst_open_q <= 1'b0;
      end

      if (issue || walk_stop) begin
        stage_reserved_q[stage_alloc_q] <= 1'b1;
        stage_alloc_q <= !stage_alloc_q;
      end

      if (beat_valid) begin
        expect_header_q <= beat_last;
      end
      if (header_beat) begin
        stage_loaded_q[stage_fill_q] <= 1'b1;
        stage_fill_q <= !stage_fill_q;
      end

      if (stage_write) begin
        header_count_q <= header_count_q + 9'd1;
        entry_index_q <= entry_index_q + 4'd1;
      end
      if (stage_free) begin
        stage_reserved_q[stage_drain_q] <= 1'b0;
        stage_loaded_q[stage_drain_q] <= 1'b0;
        stage_drain_q <= !stage_drain_q;
        entry_index_q <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue || walk_stop) begin
      stage_count_q[stage_alloc_q] <= walk_stop ? 4'd1 : 4'(burst_lines - 5'd1);
    end
    // a staging register shifts its next entry down to bit 0, so the header buffer's input needs no wide mux
    for (int stage = 0; stage < 2; stage++) begin
      if (header_beat && stage_fill_q == 1'(stage)) begin
        stage_data_q[stage] <= {r_data[STAGE_BITS-1:HEADER_BITS], header_in};
      end else if (stage_write && stage_drain_q == 1'(stage)) begin
        stage_data_q[stage] <= stage_data_q[stage] >> HEADER_BITS;
      end
    end
  end

  // line fifo, bypassed when empty
  // the unpacker is refused the buffer while the fifo's oldest line has waited two cycles, so every line is
  // written at most two cycles late and the fifo never holds more than two
  logic [LINE_BITS-1:0] fifo_data_q [FIFO_DEPTH];
  logic       fifo_head_q;
  logic       fifo_tail_q;
  logic [1:0] fifo_count_q;
  logic       fifo_empty;
  logic       fifo_push;
  logic       fifo_pop;
  logic       pb_read;
  logic       pushed_q;
  logic       urgent_q;

  assign pb_rd_grant = !urgent_q;
  assign pb_read = pb_rd_en & !urgent_q;
  assign fifo_empty = fifo_count_q == 2'd0;
  assign pb_wr_en = !pb_read & (!fifo_empty | data_beat);
  assign pb_wr_data = fifo_empty ? r_data : fifo_data_q[fifo_head_q];
  assign pb_wr_addr = data_count_q[7:0];
  assign fifo_pop = !fifo_empty & !pb_read;
  assign fifo_push = data_beat & (!fifo_empty | pb_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head_q <= 1'b0;
      fifo_tail_q <= 1'b0;
      fifo_count_q <= '0;
      pushed_q <= 1'b0;
      urgent_q <= 1'b0;
      data_count_q <= '0;
    end else begin
      if (fifo_push) begin
        fifo_tail_q <= !fifo_tail_q;
      end
      if (fifo_pop) begin
        fifo_head_q <= !fifo_head_q;
      end
      fifo_count_q <= fifo_count_q + 2'(fifo_push) - 2'(fifo_pop);
      // a line pushed last cycle waits a second cycle behind an older line or a read
      pushed_q <= fifo_push;
      urgent_q <= pushed_q & (urgent_q | pb_rd_en);
      if (pb_wr_en) begin
        data_count_q <= data_count_q + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_data_q[fifo_tail_q] <= r_data;
    end
  end

`ifndef SYNTHESIS
  // registers start at random values in simulation, and the reset chain passes a few of them on, so
  // the checks arm only after eight cycles of reset in a row
  logic [3:0] reset_cycles = '0;
  logic       reset_seen;

  always @(posedge clk) begin
    if (rst_n) begin
      if (!reset_cycles[3]) begin
        reset_cycles <= '0;
      end
    end else if (!reset_cycles[3]) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
  end

  assign reset_seen = reset_cycles[3];

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      if (fifo_push) begin
        fifo_no_overflow: assert (fifo_count_q != 2'(FIFO_DEPTH) || fifo_pop);
      end
      if (urgent_q) begin
        fifo_wait_bound: assert (fifo_pop);
      end
    end
  end
`endif

  // a line counts as written once its data and its header entry are both in
  logic [8:0] written_q;
  logic [8:0] count_gap;

  assign count_gap = data_count_q - header_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_q <= '0;
    end else begin
      written_q <= count_gap[8] ? data_count_q : header_count_q;
    end
  end

  assign pf_lines_written = written_q;

  assign busy = queue_count != 3'd0 || walk_state != WALK_IDLE || burst_open_q
                || !fifo_empty || stage_reserved_q != 2'b00;

endmodule
