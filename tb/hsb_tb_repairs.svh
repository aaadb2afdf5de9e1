  // directed runs drive the ports from their own queues, with the scoreboard off, and check each beat against
  // the LLRs the run itself stored
  bit direct_ports = 0;

  typedef struct packed {
    int block;
    int beat;
    int gate;
    int delay;
  } direct_beat_t;

  typedef struct packed {
    logic [31:0] message;
    int gate;
    int delay;
  } direct_message_t;

  localparam int DIRECT_BLOCKS = 512;
  int direct_block_count = 0;
  int block_lane [DIRECT_BLOCKS];
  int block_descriptor [DIRECT_BLOCKS];
  int block_beats [DIRECT_BLOCKS];
  bit block_new [DIRECT_BLOCKS];
  bit block_either [DIRECT_BLOCKS];
  byte block_llr [DIRECT_BLOCKS][$];
  byte block_expected [DIRECT_BLOCKS][$];
  byte block_alternative [DIRECT_BLOCKS][$];
  bit block_offered [DIRECT_BLOCKS];
  longint block_first_offer [DIRECT_BLOCKS];
  longint block_first_in [DIRECT_BLOCKS];
  longint block_first_out [DIRECT_BLOCKS];
  longint block_last_out [DIRECT_BLOCKS];
  int block_out_beats [DIRECT_BLOCKS];
  int block_mismatches [DIRECT_BLOCKS];
  int block_torn [DIRECT_BLOCKS];
  int block_alternative_beats [DIRECT_BLOCKS];
  bit block_done [DIRECT_BLOCKS];

  direct_beat_t direct_beats [4][$];
  int direct_flight [4][$];
  direct_message_t direct_messages [$];
  int direct_messages_queued = 0;
  longint message_taken [$];
  byte stored_llr [DESCRIPTOR_COUNT][$];
  bit stored_valid [DESCRIPTOR_COUNT];

  longint last_r_beat = -1;
  longint ar_cycle [$];
  logic [39:0] ar_addr [$];
  longint aw_cycle [$];
  logic [39:0] aw_addr [$];
  logic [3:0] aw_id [$];

  function automatic void direct_flush();
    for (int lane = 0; lane < 4; lane++) begin
      direct_beats[lane].delete();
      direct_flight[lane].delete();
    end
    direct_messages.delete();
    direct_messages_queued = 0;
    message_taken.delete();
    foreach (stored_valid[i]) begin
      stored_valid[i] = 0;
      stored_llr[i].delete();
    end
    ar_cycle.delete();
    ar_addr.delete();
    aw_cycle.delete();
    aw_addr.delete();
    aw_id.delete();
  endfunction

  function automatic bit gate_open(input int gate, input int delay);
    if (gate < 0)
      return 1;
    return message_taken.size() > gate && cycle >= message_taken[gate] + delay - 1;
  endfunction

  function automatic bit beat_matches(input int block, input int beat, input bit alternative);
    byte expected;
    for (int i = 0; i < 16; i++) begin
      expected = alternative ? block_alternative[block][16 * beat + i] : block_expected[block][16 * beat + i];
      if (decoder_llr[128 * block_lane[block] + 8 * i +: 8] !== 8'(expected))
        return 0;
    end
    return 1;
  endfunction

  function automatic void direct_output(input int lane);
    int block;
    int beat;
    bit expected_match;
    bit alternative_match;
    if (direct_flight[lane].size() == 0) begin
      report_error($sformatf("lane %0d: decoder beat with no block in flight", lane));
      return;
    end
    block = direct_flight[lane][0];
    beat = block_out_beats[block];
    if (decoder_first[lane] !== (beat == 0) || decoder_last[lane] !== (beat == block_beats[block] - 1) ||
        decoder_tag[13 * lane +: 13] !== {block_new[block], 12'(block_descriptor[block])})
      report_error($sformatf("lane %0d: beat %0d of descriptor %0d leaves with first %b last %b tag %h", lane, beat,
                             block_descriptor[block], decoder_first[lane], decoder_last[lane],
                             decoder_tag[13 * lane +: 13]));
    expected_match = beat_matches(block, beat, 0);
    alternative_match = block_either[block] && beat_matches(block, beat, 1);
    if (alternative_match && !expected_match)
      block_alternative_beats[block]++;
    if (!expected_match && !alternative_match) begin
      if (block_either[block])
        block_torn[block]++;
      else
        block_mismatches[block]++;
      if (block_mismatches[block] + block_torn[block] <= 2)
        for (int i = 0; i < 16; i++)
          $display("INFO lane %0d descriptor %0d beat %0d LLR %0d: %0d, new %0d, expected %0d%s", lane,
                   block_descriptor[block], beat, i, $signed(decoder_llr[128 * lane + 8 * i +: 8]),
                   block_llr[block][16 * beat + i], block_expected[block][16 * beat + i],
                   block_either[block] ? $sformatf(" or %0d", block_alternative[block][16 * beat + i]) : "");
    end
    if (beat == 0)
      block_first_out[block] = cycle;
    block_last_out[block] = cycle;
    block_out_beats[block]++;
    if (block_out_beats[block] == block_beats[block]) begin
      void'(direct_flight[lane].pop_front());
      block_done[block] = 1;
    end
  endfunction

  function automatic void direct_step();
    direct_beat_t beat;
    direct_message_t message;
    int block;
    last_progress = cycle;
    if (!rst_n) begin
      demap_valid <= '0;
      feedback_valid <= 1'b0;
      return;
    end

    // transfers at this edge
    for (int lane = 0; lane < 4; lane++) begin
      if (demap_valid[lane] && demap_ready[lane] && direct_beats[lane].size() > 0) begin
        beat = direct_beats[lane].pop_front();
        if (beat.beat == 0) begin
          block_first_in[beat.block] = cycle;
          direct_flight[lane].push_back(beat.block);
        end
      end
      if (decoder_valid[lane] && decoder_ready[lane])
        direct_output(lane);
    end
    if (feedback_valid && feedback_ready && direct_messages.size() > 0) begin
      void'(direct_messages.pop_front());
      message_taken.push_back(cycle);
    end
    if (axi_arvalid && axi_arready) begin
      ar_cycle.push_back(cycle);
      ar_addr.push_back(axi_araddr);
    end
    if (axi_rvalid && axi_rready)
      last_r_beat = cycle;
    if (axi_awvalid && axi_awready) begin
      aw_cycle.push_back(cycle);
      aw_addr.push_back(axi_awaddr);
      aw_id.push_back(axi_awid);
    end

    // offers for the next edge
    for (int lane = 0; lane < 4; lane++) begin
      decoder_ready[lane] <= 1'b1;
      if (demap_valid[lane] && !demap_ready[lane])
        continue;
      if (direct_beats[lane].size() > 0 && gate_open(direct_beats[lane][0].gate, direct_beats[lane][0].delay)) begin
        beat = direct_beats[lane][0];
        block = beat.block;
        if (beat.beat == 0 && !block_offered[block]) begin
          block_offered[block] = 1;
          block_first_offer[block] = cycle;
        end
        demap_valid[lane] <= 1'b1;
        for (int i = 0; i < 16; i++)
          demap_llr[128 * lane + 8 * i +: 8] <= 8'(block_llr[block][16 * beat.beat + i]);
        demap_first[lane] <= beat.beat == 0;
        demap_last[lane] <= beat.beat == block_beats[block] - 1;
        demap_tag[13 * lane +: 13] <= {block_new[block], 12'(block_descriptor[block])};
      end else
        demap_valid[lane] <= 1'b0;
    end
    if (!(feedback_valid && !feedback_ready)) begin
      if (direct_messages.size() > 0 && gate_open(direct_messages[0].gate, direct_messages[0].delay)) begin
        feedback_valid <= 1'b1;
        feedback_msg <= direct_messages[0].message;
      end else
        feedback_valid <= 1'b0;
    end
  endfunction

  // stimulus
  function automatic int direct_message(input int kind, input int index, input int lane, input int gate = -1,
                                        input int delay = 1);
    direct_message_t message;
    message.message = {4'(kind), 2'b0, 2'(lane), 12'b0, 12'(index)};
    message.gate = gate;
    message.delay = delay;
    direct_messages.push_back(message);
    if (kind == MSG_ACK)
      stored_valid[index] = 0;
    return direct_messages_queued++;
  endfunction

  function automatic int direct_block(input int lane, input int index, input bit new_data, input int beats,
                                      input int gate = -1, input int delay = 1);
    int block;
    int value;
    int base;
    direct_beat_t beat;
    block = direct_block_count++ % DIRECT_BLOCKS;
    block_lane[block] = lane;
    block_descriptor[block] = index;
    block_beats[block] = beats;
    block_new[block] = new_data;
    block_either[block] = 0;
    block_offered[block] = 0;
    block_first_offer[block] = -1;
    block_first_in[block] = -1;
    block_first_out[block] = -1;
    block_last_out[block] = -1;
    block_out_beats[block] = 0;
    block_mismatches[block] = 0;
    block_torn[block] = 0;
    block_alternative_beats[block] = 0;
    block_done[block] = 0;
    block_llr[block].delete();
    block_expected[block].delete();
    block_alternative[block].delete();

    // small nonzero LLRs, so that stored chains keep exponent 0 and every stored LLR shows in a sum
    for (int i = 0; i < 16 * beats; i++) begin
      value = 1 + (direct_block_count * 7 + i * 4 + index) % 15;
      if ((i + direct_block_count) % 3 == 0)
        value = -value;
      base = !new_data && stored_valid[index] && i < stored_llr[index].size() ? stored_llr[index][i] : 0;
      block_llr[block].push_back(byte'(value));
      block_expected[block].push_back(byte'(saturate(value + base)));
      block_alternative[block].push_back(byte'(value));
    end
    stored_llr[index] = block_expected[block];
    stored_valid[index] = 1;

    for (int k = 0; k < beats; k++) begin
      beat.block = block;
      beat.beat = k;
      beat.gate = k == 0 ? gate : -1;
      beat.delay = delay;
      direct_beats[lane].push_back(beat);
    end
    return block;
  endfunction

  // waits
  task automatic wait_blocks(input int blocks [$], input int limit, output bit done);
    longint deadline;
    deadline = cycle + limit;
    do begin
      @(negedge clk);
      done = 1;
      foreach (blocks[i])
        if (!block_done[blocks[i]])
          done = 0;
    end while (!done && cycle < deadline);
  endtask

  task automatic wait_taken(input int serial, input int limit, output bit taken);
    longint deadline;
    deadline = cycle + limit;
    while (message_taken.size() <= serial && cycle < deadline)
      @(negedge clk);
    taken = message_taken.size() > serial;
  endtask

  task automatic read_status(output bit idle, output int free_pages);
    logic [31:0] data;
    register_read(REG_STATUS, data);
    idle = data[1];
    free_pages = int'(data[28:16]);
  endtask

  // the core is idle when STATUS says so and no stimulus is left to offer
  task automatic wait_idle(input int limit, output bit idle);
    int free_pages;
    longint deadline;
    deadline = cycle + limit;
    do begin
      wait_cycles(16);
      read_status(idle, free_pages);
      for (int lane = 0; lane < 4; lane++)
        if (direct_beats[lane].size() > 0 || direct_flight[lane].size() > 0)
          idle = 0;
      if (direct_messages.size() > 0)
        idle = 0;
    end while (!idle && cycle < deadline);
  endtask

  task automatic settle(input string label);
    bit idle;
    wait_idle(6000, idle);
    if (!idle)
      report_error($sformatf("%s: core not idle within 6000 cycles", label));

    // messages taken by the port may still wait inside
    wait_cycles(200);
  endtask

  task automatic direct_restart();
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 0;
    direct_flush();
    wait_cycles(RESET_SETTLE + 8);
    hold_arready = 0;
    hold_awready = 0;
    hold_wready = 0;
    hold_bvalid = 0;
    response_latency = -1;
    @(negedge clk);
    #(clk_period / 5.0);
    rst_n = 1;
    reset_release_cycle = cycle;
    wait_core_ready();
    register_write(REG_BASE, {15'b0, base_setting});
    set_control(6, 1);
  endtask

  function automatic int data_errors(input int blocks [$]);
    int count;
    count = 0;
    foreach (blocks[i])
      count += block_mismatches[blocks[i]];
    return count;
  endfunction

  function automatic int latency(input int block);
    if (block_first_out[block] < 0 || block_first_in[block] < 0)
      return -1;
    return int'(block_first_out[block] - block_first_in[block]);
  endfunction

  logic [11:0] watched_pages [$];

  function automatic bit page_of(input logic [39:0] addr);
    foreach (watched_pages[i])
      if (addr[22:11] == watched_pages[i])
        return 1;
    return 0;
  endfunction

  // pages written by a lane from a cycle on
  function automatic void pages_written(input int lane, input longint first);
    watched_pages.delete();
    foreach (aw_cycle[i])
      if (aw_cycle[i] >= first && int'(aw_id[i]) == lane && !page_of(aw_addr[i]))
        watched_pages.push_back(aw_addr[i][22:11]);
  endfunction

  function automatic int reads_of(input longint first, input longint limit);
    int count;
    count = 0;
    foreach (ar_cycle[i])
      if (ar_cycle[i] >= first && ar_cycle[i] < limit && page_of(ar_addr[i]))
        count++;
    return count;
  endfunction

  // one chain for each descriptor, then idle
  task automatic store_chains(input int indexes [$], input int lanes [$], input int beats);
    int blocks [$];
    bit done;
    foreach (indexes[i])
      blocks.push_back(direct_block(lanes[i % lanes.size()], indexes[i], 1, beats));
    wait_blocks(blocks, 4000, done);
    if (!done || data_errors(blocks) != 0)
      report_error("chains to retransmit were not delivered as sent");
    settle("storing chains");
  endtask

  // ACK against a new-data block, eight messages held
  task automatic repair_held_ack(input bit acks_held);
    int index;
    int busy [$];
    int lanes [$];
    int blocks [$];
    int serial;
    int ack;
    int fresh;
    int retransmission;
    int taken_while_full;
    int free_before;
    int free_after;
    int free_final;
    int duplicates;
    bit idle;
    bit done;
    logic [31:0] data;
    string label;

    label = acks_held ? "ACKs held" : "NACKs held";
    direct_restart();
    index = 100;
    busy = '{index};
    lanes = '{0};
    store_chains(busy, lanes, 2);
    read_status(idle, free_before);

    // eight descriptors in write-back, with BVALID held low
    hold_bvalid = 1;
    blocks.delete();
    for (int i = 0; i < 8; i++)
      blocks.push_back(direct_block(i % 4, 200 + i, 1, 2));
    wait_blocks(blocks, 2000, done);
    wait_cycles(50);
    for (int i = 0; i < 8; i++)
      serial = direct_message(acks_held ? MSG_ACK : MSG_NACK, 200 + i, 0);
    ack = direct_message(MSG_ACK, index, 0);
    fresh = direct_block(1, index, 1, 2, ack, 1);

    // the ACK of D must wait while eight are held
    wait_taken(serial, 1000, done);
    if (!done)
      report_error($sformatf("repairs case 1, %s: the eight messages were not taken", label));
    wait_cycles(200);
    taken_while_full = message_taken.size() - serial - 1;
    if (acks_held && taken_while_full != 0)
      report_error($sformatf("repairs case 1, %s: feedback_ready took %0d message(s) after the eighth held one, with none served",
                             label, taken_while_full));
    hold_bvalid = 0;
    blocks.push_back(fresh);
    wait_blocks(blocks, 4000, done);
    if (!done)
      report_error($sformatf("repairs case 1, %s: blocks not delivered", label));
    settle("repairs case 1");
    if (!acks_held) begin
      for (int i = 0; i < 8; i++)
        void'(direct_message(MSG_ACK, 200 + i, 0));
      settle("repairs case 1");
    end
    read_status(idle, free_after);
    if (free_after != free_before)
      report_error($sformatf("repairs case 1, %s: STATUS.free_pages %0d after the new block of D, expected %0d",
                             label, free_after, free_before));

    // D must still hold the new chain
    retransmission = direct_block(2, index, 0, 2);
    blocks = '{retransmission};
    wait_blocks(blocks, 2000, done);
    if (!done || block_mismatches[retransmission] != 0)
      report_error($sformatf("repairs case 1, %s: retransmission of D %s, %0d beats not combined with the new block's LLRs",
                             label, done ? "delivered" : "not delivered", block_mismatches[retransmission]));
    settle("repairs case 1");
    void'(direct_message(MSG_ACK, index, 0));
    settle("repairs case 1");
    register_read(REG_MSG_ERRORS, data);
    duplicates = int'(data[31:16]);
    if (duplicates != 0)
      report_error($sformatf("repairs case 1, %s: MSG_ERRORS[31:16] counts %0d ACK(s) of a descriptor with no chain",
                             label, duplicates));
    read_status(idle, free_final);
    if (free_final != TOTAL_PAGES)
      report_error($sformatf("repairs case 1, %s: STATUS.free_pages %0d after every ACK, expected %0d", label,
                             free_final, TOTAL_PAGES));
    $display("REPAIR case 1 %s: taken_after_eight %0d free_pages %0d expected %0d duplicate_acks %0d retransmission_mismatches %0d final_free_pages %0d",
             acks_held ? "acks_held" : "nacks_held", taken_while_full, free_after, free_before, duplicates,
             block_mismatches[retransmission], free_final);
  endtask

  // NACKs held for prepared descriptors ahead of their ACKs
  task automatic repair_nacks_block_acks();
    int indexes [$];
    int lanes [$];
    int last;
    int free_final;
    int acks_taken;
    longint deadline;
    bit idle;
    bit done;

    direct_restart();
    for (int i = 0; i < 8; i++) begin
      indexes.push_back(300 + i);
      lanes.push_back(i % 4);
    end
    store_chains(indexes, lanes, 8);
    foreach (indexes[i])
      void'(direct_message(MSG_PREPARE, indexes[i], lanes[i]));
    wait_cycles(400);
    foreach (indexes[i])
      void'(direct_message(MSG_NACK, indexes[i], 0));
    foreach (indexes[i])
      last = direct_message(MSG_ACK, indexes[i], 0);
    wait_taken(last, 2000, done);
    acks_taken = message_taken.size() > 16 ? message_taken.size() - 16 : 0;
    if (!done) begin
      report_error($sformatf("repairs case 2: %0d of 8 ACKs taken, feedback_ready low for 2000 cycles",
                             acks_taken));
      free_final = -1;
    end else begin
      // each cancel within its bound, one after another, and the register path after them
      deadline = (last_r_beat > message_taken[last] ? last_r_beat : message_taken[last]) + 8 * CANCEL_BOUND;
      while (cycle < deadline + REGISTER_LAG)
        @(negedge clk);
      read_status(idle, free_final);
      if (free_final != TOTAL_PAGES)
        report_error($sformatf("repairs case 2: STATUS.free_pages %0d at %0d cycles after the last ACK, expected %0d",
                               free_final, 8 * CANCEL_BOUND, TOTAL_PAGES));
    end
    $display("REPAIR case 2: acks_taken %0d free_pages %0d expected %0d bound %0d", acks_taken, free_final,
             TOTAL_PAGES, 8 * CANCEL_BOUND);
  endtask

  // PREPARE behind its own block
  task automatic repair_late_prepare();
    int index;
    int indexes [$];
    int lanes [$];
    int blocks [$];
    int nack;
    int prepare;
    int first;
    int second;
    int reads;
    int wait_first;
    longint window_start;
    bit done;

    direct_restart();
    index = 400;
    indexes = '{index};
    lanes = '{1};
    store_chains(indexes, lanes, 4);

    // the first beat meets the PREPARE at the ports
    nack = direct_message(MSG_NACK, index, 0);
    prepare = direct_message(MSG_PREPARE, index, 1);
    first = direct_block(1, index, 0, 4, nack, 1);
    blocks = '{first};
    wait_blocks(blocks, 2000, done);
    if (!done)
      report_error("repairs case 3: lane 1 retransmission not delivered");
    window_start = block_last_out[first];
    wait_cycles(400);
    pages_written(1, block_first_in[first]);
    reads = reads_of(window_start, cycle);
    if (reads != 0)
      report_error($sformatf("repairs case 3: %0d read(s) of the new chain of D after the lane 1 block", reads));

    // the next round on lane 2
    nack = direct_message(MSG_NACK, index, 0);
    prepare = direct_message(MSG_PREPARE, index, 2);
    second = direct_block(2, index, 0, 4, prepare, 1);
    blocks = '{second};
    wait_blocks(blocks, 1000, done);
    wait_first = block_first_in[second] < 0 ? int'(cycle - block_first_offer[second]) :
                 int'(block_first_in[second] - block_first_offer[second]);
    if (block_first_in[second] < 0 || wait_first > 200)
      report_error($sformatf("repairs case 3: lane 2 first beat %s after %0d cycles, bound 200",
                             block_first_in[second] < 0 ? "still not taken" : "taken", wait_first));
    if (block_mismatches[first] != 0 || block_mismatches[second] != 0)
      report_error($sformatf("repairs case 3: %0d and %0d beats differ from the stored sums", block_mismatches[first],
                             block_mismatches[second]));
    $display("REPAIR case 3: reads_after_release %0d new_chain_pages %0d lane2_first_beat_wait %0d%s", reads,
             watched_pages.size(), wait_first, block_first_in[second] < 0 ? " (not taken)" : "");
  endtask

  // PREPARE order on one lane
  task automatic repair_prepare_order();
    int indexes [$];
    int lanes [$];
    int blocks [$];
    int latencies [5];
    string figures;
    bit done;

    direct_restart();
    for (int i = 0; i < 5; i++)
      indexes.push_back(500 + i);
    lanes = '{0};
    store_chains(indexes, lanes, 2);
    foreach (indexes[i])
      void'(direct_message(MSG_PREPARE, indexes[i], 0));
    wait_cycles(500);

    // one block at a time, so that the short-block latency stays out of the figures
    foreach (indexes[i]) begin
      blocks.push_back(direct_block(0, indexes[i], 0, 2));
      wait_blocks(blocks, 1000, done);
      if (!done)
        report_error($sformatf("repairs case 4: retransmission of D%0d not delivered", i + 1));
      wait_cycles(20);
    end
    figures = "";
    foreach (blocks[i]) begin
      latencies[i] = latency(blocks[i]);
      figures = {figures, $sformatf(" D%0d %0d", i + 1, latencies[i])};
      if (i < 4 && (latencies[i] < 0 || latencies[i] > 10))
        report_error($sformatf("repairs case 4: D%0d first beat took %0d cycles to the decoder port, bound 10", i + 1,
                               latencies[i]));
    end
    if (data_errors(blocks) != 0)
      report_error($sformatf("repairs case 4: %0d beats differ from the stored sums", data_errors(blocks)));
    $display("REPAIR case 4: first_beat_latency%s", figures);
  endtask

  // retransmission behind the head of its lane queue
  task automatic repair_cancel_behind();
    int indexes [$];
    int lanes [$];
    int blocks [$];
    int lane;
    int reads;
    int c_latency;
    longint stored_at;
    longint retransmit_at;
    bit done;

    direct_restart();
    lane = 2;
    stored_at = cycle;
    indexes = '{600, 601};
    lanes = '{lane};
    store_chains(indexes, lanes, 2);

    // C's pages from its own write
    indexes = '{602};
    stored_at = cycle;
    store_chains(indexes, lanes, 2);
    pages_written(lane, stored_at);
    stored_at = cycle;
    void'(direct_message(MSG_PREPARE, 600, lane));
    wait_cycles(40);
    void'(direct_message(MSG_PREPARE, 601, lane));
    wait_cycles(40);
    void'(direct_message(MSG_PREPARE, 602, lane));
    wait_cycles(400);
    retransmit_at = cycle;
    blocks.push_back(direct_block(lane, 601, 0, 2));
    wait_blocks(blocks, 1000, done);
    wait_cycles(20);
    blocks.push_back(direct_block(lane, 602, 0, 2));
    wait_blocks(blocks, 1000, done);
    if (!done)
      report_error("repairs case 5: retransmissions not delivered");
    c_latency = latency(blocks[1]);
    reads = reads_of(retransmit_at, cycle);
    if (c_latency < 0 || c_latency > 10)
      report_error($sformatf("repairs case 5: C's first beat took %0d cycles to the decoder port, bound 10",
                             c_latency));
    if (reads != 0)
      report_error($sformatf("repairs case 5: C's chain read again %0d time(s) after its PREPARE's read",
                             reads));
    if (data_errors(blocks) != 0)
      report_error($sformatf("repairs case 5: %0d beats differ from the stored sums", data_errors(blocks)));
    $display("REPAIR case 5: c_first_beat_latency %0d c_reads_before %0d c_reads_after %0d b_latency %0d",
             c_latency, reads_of(stored_at, retransmit_at), reads, latency(blocks[0]));
    settle("repairs case 5");
  endtask

  // ACK against the first beat of its prepared block
  task automatic repair_ack_tear();
    int indexes [$];
    int lanes [$];
    int blocks [$];
    int block;
    int ack;
    int torn;
    int alternative;
    string figures;
    bit done;

    direct_restart();
    for (int delay = 1; delay <= 4; delay++)
      indexes.push_back(700 + delay);
    lanes = '{0};
    store_chains(indexes, lanes, 2);
    figures = "";
    foreach (indexes[i]) begin
      void'(direct_message(MSG_PREPARE, indexes[i], 0));
      wait_cycles(400);
      ack = direct_messages_queued;
      block = direct_block(0, indexes[i], 0, 2, ack, i + 1);
      void'(direct_message(MSG_ACK, indexes[i], 0));
      block_either[block] = 1;
      blocks = '{block};
      wait_blocks(blocks, 2000, done);
      if (!done)
        report_error($sformatf("repairs case 6: retransmission %0d cycle(s) after the ACK not delivered", i + 1));
      torn = block_torn[block];
      alternative = block_alternative_beats[block];
      if (torn != 0)
        report_error($sformatf("repairs case 6: %0d of 2 beats mix stored and zero LLRs, first beat %0d cycle(s) after the ACK",
                               torn, block_first_in[block] - message_taken[ack]));
      figures = {figures, $sformatf(" offset %0d torn %0d zero_combined %0d", block_first_in[block] - message_taken[ack],
                                    torn, alternative)};
      settle("repairs case 6");
    end
    $display("REPAIR case 6: slices %0d%s", hsb_pkg::COMBINE_SLICES, figures);
  endtask

  // AXI valids in reset
  task automatic check_valids_in_reset(input string label);
    int edges;
    int high;
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 0;
    edges = 0;
    high = 0;
    repeat (RESET_SETTLE + 8) begin
      @(posedge clk);
      edges++;
      if (axi_arvalid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0) begin
        high++;
        if (high <= 3)
          report_error($sformatf("repairs case 7, %s: ARVALID %b AWVALID %b WVALID %b at rising edge %0d with rst_n low",
                                 label, axi_arvalid, axi_awvalid, axi_wvalid, edges));
      end
    end
    $display("REPAIR case 7 %s: edges_in_reset %0d edges_with_valid_high %0d", label, edges, high);
    direct_flush();
    hold_arready = 0;
    hold_awready = 0;
    hold_wready = 0;
    @(negedge clk);
    #(clk_period / 5.0);
    rst_n = 1;
    reset_release_cycle = cycle;
    wait_core_ready();
    check_reset_values(0);
    register_write(REG_BASE, {15'b0, base_setting});
    set_control(6, 1);
  endtask

  task automatic repair_axi_reset();
    int indexes [$];
    int lanes [$];
    longint deadline;

    // a line waits on AW and W
    direct_restart();
    hold_awready = 1;
    hold_wready = 1;
    void'(direct_block(0, 800, 1, 2));
    deadline = cycle + 2000;
    while (!(axi_awvalid && axi_wvalid) && cycle < deadline)
      @(negedge clk);
    if (!(axi_awvalid && axi_wvalid))
      report_error("repairs case 7: no line offered on AW and W");
    wait_cycles(4);
    check_valids_in_reset("write");

    // a read waits on AR
    indexes = '{801};
    lanes = '{1};
    store_chains(indexes, lanes, 2);
    hold_arready = 1;
    void'(direct_message(MSG_PREPARE, 801, 1));
    deadline = cycle + 2000;
    while (!axi_arvalid && cycle < deadline)
      @(negedge clk);
    if (!axi_arvalid)
      report_error("repairs case 7: no read offered on AR");
    wait_cycles(4);
    check_valids_in_reset("read");
  endtask

  // new-data block right behind the ACK of its prepared descriptor
  task automatic repair_new_after_ack();
    int latency_min;
    int latency_max;
    int index;
    int indexes [$];
    int lanes [$];
    int blocks [$];
    int reads_before;
    int reads;
    int ack;
    int nack;
    int block;
    int retransmission;
    int offset;
    int free_pages;
    longint deadline;
    string figures;
    bit idle;
    bit done;

    // fixed read latency
    latency_min = memory_latency_min;
    latency_max = memory_latency_max;
    memory_latency_min = 8;
    memory_latency_max = 8;
    figures = "";
    for (int delay = 1; delay <= 2; delay++)
      for (int lane = 0; lane < 4; lane++) begin
        direct_restart();
        index = 900 + 4 * delay + lane;
        indexes = '{index};
        lanes = '{lane};
        store_chains(indexes, lanes, 40);

        // D alone in the lane's prepared queue, its lines read
        // with the fixed latency a further burst would start well within 32 cycles of the last R beat, so 32
        // quiet cycles mean that the whole chain is in the lane
        reads_before = ar_cycle.size();
        void'(direct_message(MSG_NACK, index, 0));
        void'(direct_message(MSG_PREPARE, index, lane));
        deadline = cycle + 2000;
        while ((ar_cycle.size() == reads_before || last_r_beat < ar_cycle[$] || cycle < last_r_beat + 32) &&
               cycle < deadline)
          @(negedge clk);
        if (ar_cycle.size() == reads_before || last_r_beat < ar_cycle[$])
          report_error($sformatf("repairs case 8, lane %0d: no read of D's chain after its PREPARE", lane));
        reads = ar_cycle.size() - reads_before;

        // ACK of D, new-data block on its heels
        ack = direct_message(MSG_ACK, index, 0);
        block = direct_block(lane, index, 1, 20, ack, delay);
        blocks = '{block};
        wait_blocks(blocks, 2000, done);
        offset = block_first_in[block] < 0 ? -1 : int'(block_first_in[block] - message_taken[ack]);
        if (!done || block_mismatches[block] != 0)
          report_error($sformatf("repairs case 8, lane %0d, offset %0d: new-data block %s, %0d beats differ",
                                 lane, offset, done ? "delivered" : "not delivered", block_mismatches[block]));
        settle("repairs case 8");
        read_status(idle, free_pages);
        if (free_pages != TOTAL_PAGES - 1)
          report_error($sformatf("repairs case 8, lane %0d, offset %0d: STATUS.free_pages %0d after the new-data block, expected %0d",
                                 lane, offset, free_pages, TOTAL_PAGES - 1));

        // D must give back the new block's LLRs
        nack = direct_message(MSG_NACK, index, 0);
        retransmission = direct_block(lane, index, 0, 20, nack, 1);
        blocks = '{retransmission};
        wait_blocks(blocks, 2000, done);
        if (!done || block_mismatches[retransmission] != 0)
          report_error($sformatf("repairs case 8, lane %0d, offset %0d: retransmission of D %s, %0d beats not combined with the new block's LLRs",
                                 lane, offset, done ? "delivered" : "not delivered",
                                 block_mismatches[retransmission]));
        figures = {figures, $sformatf(" lane %0d reads %0d offset %0d free_pages %0d retransmission_mismatches %0d",
                                      lane, reads, offset, free_pages, block_mismatches[retransmission])};
        settle("repairs case 8");
      end
    memory_latency_min = latency_min;
    memory_latency_max = latency_max;
    $display("REPAIR case 8: expected_free_pages %0d%s", TOTAL_PAGES - 1, figures);
  endtask

  task automatic test_repairs();
    int selected;
    longint start;
    cycle_limit = 2000000;
    memory_latency_min = 8;
    memory_latency_max = 24;
    if (!$value$plusargs("repair_case=%d", selected))
      selected = 0;
    power_on();
    start_core(1);
    direct_ports = 1;
    for (int number = 1; number <= 8; number++) begin
      if (selected != 0 && selected != number)
        continue;
      start = cycle;
      case (number)
        1: begin
          repair_held_ack(0);
          repair_held_ack(1);
        end
        2: repair_nacks_block_acks();
        3: repair_late_prepare();
        4: repair_prepare_order();
        5: repair_cancel_behind();
        6: repair_ack_tear();
        7: repair_axi_reset();
        8: repair_new_after_ack();
        default: ;
      endcase
      $display("INFO repairs case %0d took %0d cycles, %0d errors so far", number, cycle - start, errors);
    end

    // a last core reset leaves the registers as the scoreboard expects them
    direct_restart();
    direct_ports = 0;
  endtask
