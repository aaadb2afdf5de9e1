module hsb_lane_control
  import hsb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cfg_enable,
  input  logic [2:0]             cfg_width_max,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [SLOT_BITS-1:0]   in_data,
  output logic                   comb_in_valid,
  input  logic                   comb_in_ready,
  output logic [BEAT_BITS-1:0]   comb_in_stored,

  input  logic                   st_valid,
  output logic                   st_ready,
  input  logic [BEAT_BITS-1:0]   st_llr,
  input  logic                   st_last,

  input  logic                   comb_out_valid,
  output logic                   comb_out_ready,
  input  logic                   comb_out_first,
  input  logic                   comb_out_last,
  output logic                   east_valid,
  input  logic                   east_ready,
  output logic                   scale_valid,
  input  logic                   scale_ready,
  output logic [2:0]             scale_width_max,

  input  logic                   pf_head_valid,
  input  logic [DESC_BITS-1:0]   pf_head_desc,
  input  logic                   pf_head_acquired,
  input  logic                   pf_head_has_lines,
  input  logic                   pf_head_reserved,
  input  logic [2:0]             pf_head_ptr,
  output logic                   pf_take,
  output logic                   pf_head_cancel,
  output logic                   pf_direct_valid,
  input  logic                   pf_direct_ready,
  output logic [DESC_BITS-1:0]   pf_direct_desc,
  input  logic                   pf_cancel_drain,
  input  logic                   pf_head_skip,
  input  logic                   pf_walk_done,
  input  logic [2:0]             pf_walk_done_ptr,
  input  logic [DESC_BITS-1:0]   prep_desc,
  output logic                   prep_held,

  output logic                   wb_dec_valid,
  input  logic                   wb_dec_ready,
  output logic                   wb_dec_store,
  input  logic                   wb_done_valid,
  output logic                   wb_done_ready,
  input  logic                   wb_done_stored,
  input  logic [PAGE_BITS-1:0]   wb_done_head,
  input  logic [PAGE_BITS-1:0]   wb_done_tail,
  input  logic [4:0]             wb_done_tail_lines,
  input  logic [3:0]             wb_done_pages,

  input  logic                   pf_pm_valid,
  output logic                   pf_pm_ready,
  input  logic [PM_OP_BITS-1:0]  pf_pm_op,
  input  logic [PM_REQ_BITS-1:0] pf_pm_data,
  output logic                   pf_pm_rsp_valid,
  input  logic                   wb_pm_valid,
  output logic                   wb_pm_ready,
  input  logic [PM_OP_BITS-1:0]  wb_pm_op,
  input  logic [PM_REQ_BITS-1:0] wb_pm_data,
  output logic                   wb_pm_rsp_valid,

  output logic                   pm_valid,
  input  logic                   pm_ready,
  output logic [PM_OP_BITS-1:0]  pm_op,
  output logic [PM_REQ_BITS-1:0] pm_data,
  input  logic                   pm_rsp_valid,
  input  logic [PM_RSP_BITS-1:0] pm_rsp_data,

  output logic                   block_done,
  output logic                   unstored,

  input  logic                   wake_datapath,
  input  logic                   wake_axi,
  input  logic                   wake_pm,
  input  logic                   pf_busy,
  input  logic                   wb_busy,
  output logic                   idle,
  output logic                   enable_datapath,
  output logic                   enable_axi,
  output logic                   enable_pm
);

  localparam int RECORDS = 4;
  localparam int RETRY_WAIT = 31;

  // beat at the own input station
  logic                 beat_first;
  logic                 beat_last;
  logic                 beat_fresh;
  logic [DESC_BITS-1:0] beat_desc;

  assign beat_first = in_data[BEAT_BITS];
  assign beat_last = in_data[BEAT_BITS+1];
  assign beat_desc = in_data[BEAT_BITS+2 +: DESC_BITS];
  assign beat_fresh = in_data[SLOT_BITS-1];

  // block records, oldest released first
  logic [DESC_BITS-1:0] record_desc [RECORDS];
  logic [RECORDS-1:0]   record_fresh;
  logic [RECORDS-1:0]   record_taken;
  logic [2:0]           record_entry [RECORDS];
  logic [RECORDS-1:0]   record_walked;
  logic [RECORDS-1:0]   record_decided;
  logic [RECORDS-1:0]   record_store;
  logic [2:0]           record_put_q;
  logic [2:0]           record_decide_q;
  logic [2:0]           record_hand_q;
  logic [2:0]           record_release_q;
  logic                 record_space;

  assign record_space = (record_put_q - record_release_q) != 3'(RECORDS);

  // block start
  logic in_block_q;
  logic fresh_block_q;
  logic source_unpacker_q;
  logic stream_done_q;
  logic direct_sent_q;
  logic head_settle_q;
  logic [2:0] drain_q;
  logic [1:0] drain_later_q;
  logic stream_owned;
  logic stream_release;
  logic head_match;
  logic head_ready;
  logic start_ok;
  logic use_unpacker;
  logic stored_ok;
  logic gate;
  logic fire;
  logic block_source;
  logic block_stream_done;
  logic end_drain;
  logic drain_done;
  logic input_take;
  logic lookup_cancel;
  logic [1:0] current_index;
  logic held_ok;

  // the head status lags the queue by a cycle, so it is not looked at in the cycle after a take or a skip
  assign head_match = pf_head_valid && pf_head_desc == beat_desc;
  assign head_ready = head_match & pf_head_acquired & !head_settle_q;
  assign start_ok = cfg_enable & record_space & (beat_fresh | head_ready);
  assign stream_owned = in_block_q & source_unpacker_q & !stream_done_q;
  assign use_unpacker = beat_first ? (!beat_fresh & pf_head_has_lines) : stream_owned;
  assign stored_ok = !use_unpacker | (drain_q == 3'd0 & st_valid);
  // the last beat of a new-data block waits until its descriptor is busy, so that no ACK for the block can
  // reach the page manager before the descriptor does
  assign current_index = 2'(record_put_q - 3'd1);
  assign held_ok = !(beat_last & in_block_q & fresh_block_q)
                   | record_decided[current_index] | record_taken[current_index];
  assign gate = beat_first ? start_ok : held_ok;

  assign comb_in_valid = in_valid & gate & stored_ok;
  assign in_ready = comb_in_ready & gate & stored_ok;
  assign fire = in_valid & in_ready;
  assign comb_in_stored = use_unpacker ? st_llr : '0;

  // a stored stream that outlives its block, or one already started for a block that will not use it, is
  // drained
  assign st_ready = (fire & use_unpacker) | (drain_q != 3'd0);
  assign drain_done = drain_q != 3'd0 & st_valid & st_last;
  assign block_source = beat_first ? use_unpacker : source_unpacker_q;
  assign block_stream_done = !beat_first & stream_done_q;
  assign end_drain = fire & beat_last & (beat_first | in_block_q) & block_source & !block_stream_done
                     & !(use_unpacker & st_last);
  assign stream_release = stream_owned & fire & (beat_last | st_last);

  assign input_take = fire & beat_first & !beat_fresh;
  assign pf_take = input_take;
  assign pf_head_cancel = lookup_cancel;
  assign pf_direct_valid = in_valid & beat_first & !beat_fresh & cfg_enable & record_space
                           & !head_match & !direct_sent_q & !head_settle_q;
  assign pf_direct_desc = beat_desc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_block_q <= 1'b0;
      fresh_block_q <= 1'b0;
      source_unpacker_q <= 1'b0;
      stream_done_q <= 1'b0;
      direct_sent_q <= 1'b0;
      head_settle_q <= 1'b0;
      drain_q <= '0;
      drain_later_q <= '0;
    end else begin
      if (fire) begin
        if (beat_first) begin
          in_block_q <= !beat_last;
          fresh_block_q <= beat_fresh;
          source_unpacker_q <= use_unpacker;
          stream_done_q <= use_unpacker & st_last;
        end else begin
          if (beat_last) begin
            in_block_q <= 1'b0;
          end
          if (use_unpacker & st_last) begin
            stream_done_q <= 1'b1;
          end
        end
      end
      if (pf_direct_valid && pf_direct_ready) begin
        direct_sent_q <= 1'b1;
      end
      if (input_take) begin
        direct_sent_q <= 1'b0;
      end
      head_settle_q <= pf_take | (pf_direct_valid & pf_direct_ready) | pf_head_skip;
      // an ACK can cancel the next head while the running block still reads its own stream, and the
      // cancelled stream comes after that one, so its drain waits until the block lets go of the stream
      if (stream_owned && !stream_release) begin
        drain_later_q <= drain_later_q + 2'(pf_cancel_drain);
        drain_q <= drain_q - 3'(drain_done);
      end else begin
        drain_later_q <= '0;
        drain_q <= drain_q + 3'(end_drain) + 3'(pf_cancel_drain) + 3'(drain_later_q) - 3'(drain_done);
      end
    end
  end

  // page manager requests of the control
  logic                   acquire_valid;
  logic                   acquire_ready;
  logic [PM_OP_BITS-1:0]  acquire_op;
  logic [PM_REQ_BITS-1:0] acquire_data;
  logic                   acquire_rsp_valid;
  logic                   acquire_sent_q;
  logic [1:0]             decide_index;
  logic                   decide_pending;

  assign decide_index = record_decide_q[1:0];
  assign decide_pending = record_decide_q != record_put_q;
  logic                   lookup_match;

  // before every acquire attempt a new-data block looks for its descriptor at the head of the queue and
  // cancels that prepared block as an ACK does. It never takes the prefetcher's acquisition: its own ACQUIRE
  // is what the page manager orders behind an ACK of the descriptor taken before the block started.
  assign lookup_match = pf_head_valid && pf_head_desc == record_desc[decide_index] && pf_head_acquired
                        && !record_taken[decide_index];
  assign lookup_cancel = decide_pending & !record_decided[decide_index] & !acquire_sent_q & lookup_match
                         & !head_settle_q & !input_take;
  assign acquire_valid = decide_pending & !record_decided[decide_index] & !acquire_sent_q & !lookup_match
                        & (record_taken[decide_index] | !head_settle_q);
  assign acquire_op = record_taken[decide_index] ? PM_RESERVE : PM_ACQUIRE;
  assign acquire_data = record_taken[decide_index] ? '0 : {1'b1, 35'd0, record_desc[decide_index]};

  logic                   release_valid;
  logic                   release_ready;
  logic [PM_REQ_BITS-1:0] release_data;
  logic                   release_rsp_valid;
  logic                   release_sent_q;
  logic [1:0]             release_index;
  logic [1:0]             release_action;
  logic [3:0]             release_pages;

  assign release_index = record_release_q[1:0];
  // a block that took a prefetched descriptor is released only after the walk of its chain has ended
  assign release_valid = record_release_q != record_hand_q && !release_sent_q && wb_done_valid
                         && (!record_taken[release_index] || record_walked[release_index]);
  assign release_action = wb_done_stored ? RELEASE_STORE
                        : (record_fresh[release_index] ? RELEASE_CLEAR : RELEASE_KEEP);
  // a block without a reservation reports all pages used, so nothing is returned
  assign release_pages = wb_done_stored ? wb_done_pages : 4'(BLOCK_PAGES);
  assign release_data = {1'b0, release_action, release_pages, wb_done_tail_lines, wb_done_tail,
                         wb_done_head, record_desc[release_index]};
  assign wb_done_ready = release_valid & release_ready;

  assign wb_dec_valid = record_hand_q != record_put_q && record_decided[record_hand_q[1:0]];
  assign wb_dec_store = record_store[record_hand_q[1:0]];

  logic decide_rsp;

  // a PREPARE for a descriptor that a block of the lane holds, or is about to hold through its direct
  // entry, came before that block's release and belongs to it, so it is dropped; a record released in this
  // cycle no longer counts, since the page manager serves the messages held for it right after the release
  logic [RECORDS-1:0] record_holds;
  logic [RECORDS-1:0] record_hold_q;
  logic [RECORDS-1:0] release_select_q;

  for (genvar i = 0; i < RECORDS; i++) begin : g_holds
    assign record_holds[i] = record_hold_q[i] & !(release_rsp_valid & release_select_q[i])
                           & record_desc[i] == prep_desc;
  end

  assign prep_held = record_holds != '0 || (direct_sent_q && beat_desc == prep_desc);

  assign decide_rsp = acquire_rsp_valid & (record_taken[decide_index] | pm_rsp_data[32]);
  assign unstored = (decide_rsp & !pm_rsp_data[33]) | (input_take & direct_sent_q & !pf_head_reserved);
  assign block_done = release_rsp_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_put_q <= '0;
      record_decide_q <= '0;
      record_hand_q <= '0;
      record_release_q <= '0;
      record_decided <= '0;
      record_taken <= '0;
      record_walked <= '0;
      record_hold_q <= '0;
      release_select_q <= 4'b0001;
      acquire_sent_q <= 1'b0;
      release_sent_q <= 1'b0;
    end else begin
      for (int i = 0; i < RECORDS; i++) begin
        if (pf_walk_done && record_taken[i] && record_entry[i] == pf_walk_done_ptr) begin
          record_walked[i] <= 1'b1;
        end
      end
      if (fire && beat_first) begin
        record_decided[record_put_q[1:0]] <= !beat_fresh & direct_sent_q;
        record_taken[record_put_q[1:0]] <= input_take;
        record_hold_q[record_put_q[1:0]] <= input_take;
        record_walked[record_put_q[1:0]] <= 1'b0;
        record_put_q <= record_put_q + 3'd1;
      end

      if (acquire_valid && acquire_ready) begin
        acquire_sent_q <= 1'b1;
      end
      if (acquire_rsp_valid) begin
        acquire_sent_q <= 1'b0;
      end
      if (decide_rsp) begin
        record_decided[decide_index] <= 1'b1;
        record_hold_q[decide_index] <= 1'b1;
      end
      if (decide_pending && record_decided[decide_index]) begin
        record_decide_q <= record_decide_q + 3'd1;
      end

      if (wb_dec_valid && wb_dec_ready) begin
        record_hand_q <= record_hand_q + 3'd1;
      end

      if (release_valid && release_ready) begin
        release_sent_q <= 1'b1;
      end
      if (release_rsp_valid) begin
        release_sent_q <= 1'b0;
        record_release_q <= record_release_q + 3'd1;
        release_select_q <= {release_select_q[RECORDS-2:0], release_select_q[RECORDS-1]};
      end
      for (int i = 0; i < RECORDS; i++) begin
        if (release_rsp_valid && release_select_q[i]) begin
          record_hold_q[i] <= 1'b0;
        end
      end

    end
  end

  always_ff @(posedge clk) begin
    if (fire && beat_first) begin
      record_desc[record_put_q[1:0]] <= beat_desc;
      record_fresh[record_put_q[1:0]] <= beat_fresh;
      record_store[record_put_q[1:0]] <= pf_head_reserved;
      record_entry[record_put_q[1:0]] <= pf_head_ptr;
    end
    if (decide_rsp) begin
      record_store[decide_index] <= pm_rsp_data[33];
    end
  end

  // request port: one request in flight, a refused acquire waits before it goes again, and only its own
  // requester waits, so that the other one can take the descriptor in the meantime
  logic                   in_flight_q;
  logic [1:0]             owner_q;
  logic                   owner_acquire_q;
  logic [4:0]             retry_q;
  logic [1:0]             retry_owner_q;
  logic [3:0]             request_valid;
  logic [3:0]             eligible;
  logic [1:0]             grant;
  logic [PM_OP_BITS-1:0]  request_op [4];
  logic [PM_REQ_BITS-1:0] request_data [4];
  logic [3:0]             request_ready;
  logic [3:0]             response;

  // lowest index first: the acquire that a held last beat waits for goes ahead of the rest
  assign request_valid = {pf_pm_valid, release_valid, wb_pm_valid, acquire_valid};
  assign request_op[0] = acquire_op;
  assign request_op[1] = wb_pm_op;
  assign request_op[2] = PM_RELEASE;
  assign request_op[3] = pf_pm_op;
  assign request_data[0] = acquire_data;
  assign request_data[1] = wb_pm_data;
  assign request_data[2] = release_data;
  assign request_data[3] = pf_pm_data;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      eligible[i] = request_valid[i] & !(request_op[i] == PM_ACQUIRE && retry_q != 5'd0 && retry_owner_q == 2'(i));
    end
    grant = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (eligible[i]) begin
        grant = 2'(i);
      end
    end
  end

  assign pm_valid = !in_flight_q & (eligible != 4'd0);
  assign pm_op = request_op[grant];
  assign pm_data = request_data[grant];

  always_comb begin
    request_ready = '0;
    request_ready[grant] = pm_ready & !in_flight_q & eligible[grant];
    response = '0;
    response[owner_q] = pm_rsp_valid;
  end

  assign acquire_ready = request_ready[0];
  assign wb_pm_ready = request_ready[1];
  assign release_ready = request_ready[2];
  assign pf_pm_ready = request_ready[3];
  assign acquire_rsp_valid = response[0];
  assign wb_pm_rsp_valid = response[1];
  assign release_rsp_valid = response[2];
  assign pf_pm_rsp_valid = response[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight_q <= 1'b0;
      owner_q <= '0;
      owner_acquire_q <= 1'b0;
      retry_q <= '0;
      retry_owner_q <= '0;
    end else begin
      if (pm_valid && pm_ready) begin
        in_flight_q <= 1'b1;
        owner_q <= grant;
        owner_acquire_q <= pm_op == PM_ACQUIRE;
      end
      if (pm_rsp_valid) begin
        in_flight_q <= 1'b0;
      end
      if (pm_rsp_valid && owner_acquire_q && !pm_rsp_data[32]) begin
        retry_q <= 5'(RETRY_WAIT);
        retry_owner_q <= owner_q;
      end else if (retry_q != 5'd0) begin
        retry_q <= retry_q - 5'd1;
      end
    end
  end

  // fork of the sum register to the own decoder slot and the scale search
  logic out_block_q;
  logic out_in_block;
  logic out_fire;
  logic [2:0] width_max_q;
  logic [2:0] pipeline_q;

  assign out_in_block = comb_out_first | out_block_q;
  assign east_valid = comb_out_valid & (!out_in_block | scale_ready);
  assign scale_valid = comb_out_valid & out_in_block & east_ready;
  assign comb_out_ready = east_ready & (!out_in_block | scale_ready);
  assign out_fire = comb_out_valid & comb_out_ready;
  assign scale_width_max = (comb_out_valid & comb_out_first) ? cfg_width_max : width_max_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_block_q <= 1'b0;
      pipeline_q <= '0;
    end else begin
      if (out_fire) begin
        out_block_q <= out_in_block & !comb_out_last;
      end
      pipeline_q <= pipeline_q + 3'(fire) - 3'(out_fire);
    end
  end

  always_ff @(posedge clk) begin
    if (out_fire && comb_out_first) begin
      width_max_q <= cfg_width_max;
    end
  end

  // idle and root clock-gate enables
  logic control_busy;

  assign control_busy = in_block_q || out_block_q || direct_sent_q || drain_q != 3'd0 || drain_later_q != 2'd0
                        || record_put_q != record_release_q || pipeline_q != 3'd0
                        || in_flight_q || retry_q != 5'd0;
  assign idle = !control_busy & !pf_busy & !wb_busy;
  assign enable_datapath = !rst_n | wake_datapath | !idle;
  assign enable_axi = !rst_n | wake_axi;
  assign enable_pm = !rst_n | wake_pm;

endmodule
