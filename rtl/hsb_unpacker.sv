module hsb_unpacker import hsb_pkg::*; (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   up_cmd_valid,
  output logic                   up_cmd_ready,
  input  logic                   up_cmd_discard,

  input  logic [8:0]             pf_lines_written,
  output logic [8:0]             up_lines_done,

  output logic                   pb_rd_en,
  input  logic                   pb_rd_grant,
  output logic [7:0]             pb_rd_addr,
  input  logic [LINE_BITS-1:0]   pb_rd_data,

  output logic                   hb_rd_en,
  output logic [7:0]             hb_rd_addr,
  input  logic [HEADER_BITS-1:0] hb_rd_data,

  output logic                   st_valid,
  input  logic                   st_ready,
  output logic [BEAT_BITS-1:0]   st_llr,
  output logic                   st_last
);

  localparam int FIELD_BITS = 6;
  localparam int UNIT_BITS = 16;
  localparam int LINE_UNITS = LINE_BITS / UNIT_BITS;
  localparam int WINDOW_UNITS = 2 * LINE_UNITS;
  localparam int COARSE_STEPS = WINDOW_UNITS / 4;
  localparam int PICK_UNITS = 9;
  localparam int PICK_BITS = PICK_UNITS * UNIT_BITS;
  localparam int SLOTS = 6;
  localparam int ENTRY_BITS = 5;
  localparam int TOKENS = 4;
  localparam int QUEUE_DEPTH = 4;
  localparam int BEAT_CREDITS = QUEUE_DEPTH + 1;

  logic line_pop;
  logic line_pop_held;

  // header reads
  logic [8:0] header_next;
  logic [2:0] header_credit;
  logic       header_fetch;
  logic       header_return;

  assign header_fetch = header_credit != 3'd0 && header_next != pf_lines_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_next <= '0;
      header_credit <= 3'(TOKENS);
      hb_rd_en <= 1'b0;
      hb_rd_addr <= '0;
      header_return <= 1'b0;
    end else begin
      if (header_fetch) begin
        header_next <= header_next + 9'd1;
        hb_rd_addr <= header_next[7:0];
      end
      header_credit <= header_credit + 3'(line_pop_held) - 3'(header_fetch);
      hb_rd_en <= header_fetch;
      header_return <= hb_rd_en;
    end
  end

  // header entries of the window lines and those behind
  logic [HEADER_BITS-1:0] token [TOKENS];
  logic [1:0]             token_head;
  logic [1:0]             token_tail;
  logic [2:0]             token_count;
  logic [HEADER_BITS-1:0] current_token;
  logic [HEADER_BITS-1:0] next_token;
  logic [HEADER_BITS-1:0] arriving_token;

  always_ff @(posedge clk) begin
    if (header_return)
      token[token_tail] <= hb_rd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_head <= '0;
      token_tail <= '0;
      token_count <= '0;
    end else begin
      if (header_return)
        token_tail <= token_tail + 2'd1;
      if (line_pop)
        token_head <= token_head + 2'd1;
      token_count <= token_count + 3'(header_return) - 3'(line_pop);
    end
  end

  assign current_token = token[token_head];
  assign next_token = token[token_head + 2'd1];

  // header of the line that is line A after this cycle, when it changes
  assign arriving_token = token_count > 3'd1 ? next_token : hb_rd_data;

  logic current_known;
  logic next_known;
  logic current_final;
  logic next_empty;

  assign current_known = token_count != 3'd0;
  assign next_known = token_count > 3'd1;
  assign next_empty = next_token[2:0] == 3'd0;

  // block commands
  logic in_block;
  logic block_discard;
  logic command_held;
  logic command_discard;
  logic block_take;
  logic block_end;
  logic tail_drop;

  assign block_take = !in_block && command_held && !tail_drop;
  assign up_cmd_ready = !command_held || block_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_block <= 1'b0;
      block_discard <= 1'b0;
      command_held <= 1'b0;
      command_discard <= 1'b0;
    end else begin
      if (block_end)
        in_block <= 1'b0;
      else if (block_take)
        in_block <= 1'b1;
      if (block_take)
        block_discard <= command_discard;
      if (up_cmd_valid && up_cmd_ready) begin
        command_held <= 1'b1;
        command_discard <= up_cmd_discard;
      end else if (block_take) begin
        command_held <= 1'b0;
      end
    end
  end

  // window of two line registers, line A in line_data[side], and two lines read ahead behind it
  logic [LINE_BITS-1:0] line_data [2];
  logic [1:0]           line_loaded;
  logic                 side;
  logic [LINE_BITS-1:0] ahead_data [2];
  logic [1:0]           ahead_count;
  logic                 fetch_return;
  logic [8:0]           current_line;
  logic [8:0]           lines_written;
  logic [2:0]           lines_stored;
  logic [2:0]           lines_asked;
  logic [2:0]           asked_next;
  logic                 current_skip;
  logic                 pop_stored;
  logic                 line_fetch;

  assign current_line = up_lines_done + 9'(line_pop_held);
  assign lines_written = pf_lines_written - current_line;

  // lines are read in order from line A, so the lines held are always the first ones after it; the lines of
  // a block known to be discarded are never read
  assign current_skip = in_block ? block_discard : command_held && command_discard;
  assign lines_stored = 3'(line_loaded[0]) + 3'(line_loaded[1]) + 3'(ahead_count);
  assign lines_asked = lines_stored + 3'(pb_rd_en) + 3'(fetch_return);
  assign pop_stored = line_pop && line_loaded[side];

  // a read goes out in the cycle that line A leaves, so that its place is taken again at once
  assign line_fetch = (!pb_rd_en || pb_rd_grant) && lines_asked - 3'(pop_stored) < 3'd4
                      && lines_written > 9'(lines_asked) && !current_skip;
  assign asked_next = lines_asked - 3'(pop_stored) + 3'(line_fetch);

  // a refused read is held until the buffer grants it; the address is loaded whenever the request is free,
  // so that the late line_fetch reaches only pb_rd_en
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pb_rd_en <= 1'b0;
      fetch_return <= 1'b0;
    end else begin
      if (!pb_rd_en || pb_rd_grant) begin
        pb_rd_en <= line_fetch;
      end
      fetch_return <= pb_rd_en && pb_rd_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!pb_rd_en || pb_rd_grant)
      pb_rd_addr <= current_line[7:0] + 8'(lines_asked);
  end

  // the first free window place takes the oldest line read ahead, a cycle after a pop has freed it, so that
  // the enables of the line registers come from flops alone
  logic       window_fill;
  logic       fill_side;
  logic [1:0] ahead_left;

  assign window_fill = !(line_loaded[0] && line_loaded[1]) && ahead_count != 2'd0;
  assign fill_side = line_loaded[side] ? !side : side;
  assign ahead_left = ahead_count - 2'(window_fill);

  always_ff @(posedge clk) begin
    if (window_fill)
      line_data[fill_side] <= ahead_data[0];
    if (window_fill && ahead_count == 2'd2)
      ahead_data[0] <= ahead_data[1];
    else if (fetch_return && ahead_left == 2'd0)
      ahead_data[0] <= pb_rd_data;
    if (fetch_return && ahead_left == 2'd1)
      ahead_data[1] <= pb_rd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_loaded <= '0;
      ahead_count <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (window_fill && fill_side == 1'(r))
          line_loaded[r] <= 1'b1;
        else if (line_pop && side == 1'(r))
          line_loaded[r] <= 1'b0;
      end
      ahead_count <= ahead_left + 2'(fetch_return);
    end
  end

  // block start
  // the first beat of a block waits until the window and the read-ahead are full, a read held back by the
  // prefetcher counting as in, or hold the block's last line; the flag is formed a cycle ahead from the lines
  // that stay after this cycle's pop, so the beat logic sees a flop
  logic [3:0] final_known;
  logic       final_held;
  logic       primed;

  assign final_known[0] = current_known && current_final;
  assign final_known[1] = next_known && next_token[HEADER_BITS-1];
  assign final_known[2] = token_count > 3'd2 && token[token_head + 2'd2][HEADER_BITS-1];
  assign final_known[3] = token_count > 3'd3 && token[token_head + 2'd3][HEADER_BITS-1];

  always_comb begin
    final_held = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < lines_stored && (k != 0 || !pop_stored) && final_known[k])
        final_held = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      primed <= 1'b0;
    else
      primed <= asked_next[2] || final_held;
  end

  // beat sequencer
  logic [4:0]           unit;
  logic                 second_beat;
  logic [2:0]           group_slot;
  logic [1:0]           group_code;
  logic [2:0]           group_exponent;
  logic                 group_final;
  logic [2:0]           beat_credit;
  logic [ENTRY_BITS-1:0] start_entry;
  logic                 start_last;
  logic [ENTRY_BITS-1:0] following_entry;
  logic                 following_last;
  logic [1:0]           code_after;
  logic                 cross_after;
  logic                 straddle_after;
  logic [1:0]           beat_code;
  logic [2:0]           beat_exponent;
  logic [4:0]           beat_end;
  logic                 beat_cross;
  logic                 beat_straddle;
  logic                 starts_final;
  logic                 beat_final;
  logic                 need_next;
  logic                 active;
  logic                 discarding;
  logic                 beat_go;
  logic                 discard_go;
  logic                 drop_go;
  logic                 block_fresh;

  // header slot of the group after the next start in line A
  always_comb begin
    following_entry = '0;
    for (int k = 0; k < SLOTS - 1; k++) begin
      if (group_slot == 3'(k))
        following_entry = current_token[3 + ENTRY_BITS * (k + 1) +: ENTRY_BITS];
    end
  end

  assign following_last = group_slot + 3'd2 == current_token[2:0];

  assign beat_code = second_beat ? group_code : start_entry[1:0];
  assign beat_exponent = second_beat ? group_exponent : start_entry[4:2];
  assign beat_end = unit + 5'(beat_code) + 5'd3;

  // line end flags of the beat after this one, registered to keep them out of the issue loop
  always_comb begin
    if (!second_beat)
      code_after = beat_code;
    else if (beat_cross)
      code_after = arriving_token[4:3];
    else
      code_after = start_entry[1:0];
    cross_after = beat_end >= 5'd29 - 5'(code_after);
    straddle_after = beat_end >= 5'd30 - 5'(code_after);
  end

  // a line holding no group start can only be the tail of the last group
  assign starts_final = start_last && (current_final || next_empty);
  assign need_next = !second_beat && start_last && !current_final;
  assign beat_final = second_beat && group_final;

  assign active = in_block || block_take;
  assign discarding = in_block ? block_discard : command_discard;

  assign beat_go = active && !discarding && current_known && line_loaded[side]
                && (!beat_straddle || (next_known && line_loaded[!side]))
                && (!need_next || next_known)
                && (primed || !block_fresh)
                && beat_credit != 3'd0;
  assign discard_go = active && discarding && current_known && (line_loaded[side] || lines_asked == 3'd0);
  assign drop_go = tail_drop && current_known;

  assign line_pop = drop_go || discard_go || (beat_go && (beat_cross || beat_final));
  assign block_end = (discard_go && current_final) || (beat_go && beat_final);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit <= '0;
      second_beat <= 1'b0;
      group_slot <= '0;
      beat_cross <= 1'b0;
      beat_straddle <= 1'b0;
      tail_drop <= 1'b0;
      side <= 1'b0;
      block_fresh <= 1'b1;
      line_pop_held <= 1'b0;
      up_lines_done <= '0;
    end else begin
      if (beat_go && beat_final) begin
        unit <= '0;
        second_beat <= 1'b0;
        group_slot <= '0;
      end else if (beat_go) begin
        unit <= beat_end;
        second_beat <= !second_beat;
        if (beat_cross)
          group_slot <= '0;
        else if (!second_beat)
          group_slot <= group_slot + 3'd1;
      end
      if (beat_go && beat_final) begin
        beat_cross <= 1'b0;
        beat_straddle <= 1'b0;
      end else if (beat_go) begin
        beat_cross <= cross_after;
        beat_straddle <= straddle_after;
      end else if (line_pop || token_count == 3'd0) begin
        beat_cross <= 1'b0;
        beat_straddle <= 1'b0;
      end
      if (beat_go && beat_final)
        tail_drop <= beat_straddle;
      else if (drop_go)
        tail_drop <= 1'b0;
      if (line_pop)
        side <= !side;
      if (block_end)
        block_fresh <= 1'b1;
      else if (beat_go)
        block_fresh <= 1'b0;

      // the prefetcher sees a finished line one cycle after its pop
      line_pop_held <= line_pop;
      if (line_pop_held)
        up_lines_done <= up_lines_done + 9'd1;
    end
  end

  // line A header fields for the issue logic, which rely on group_slot being 0 after every pop
  always_ff @(posedge clk) begin
    if (line_pop || token_count == 3'd0) begin
      start_entry <= arriving_token[3 +: ENTRY_BITS];
      start_last <= arriving_token[2:0] == 3'd1;
      current_final <= arriving_token[HEADER_BITS-1];
    end else if (beat_go && !second_beat && !beat_cross) begin
      start_entry <= following_entry;
      start_last <= following_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_go && !second_beat) begin
      group_code <= beat_code;
      group_exponent <= beat_exponent;
      group_final <= starts_final;
    end
  end

  // coarse funnel stage
  logic [UNIT_BITS-1:0] window_unit [WINDOW_UNITS];
  logic [PICK_BITS-1:0] coarse_choice [COARSE_STEPS];
  logic                 coarse_valid;
  logic [PICK_BITS-1:0] coarse_bits;
  logic [1:0]           coarse_offset;
  logic [1:0]           coarse_code;
  logic [2:0]           coarse_exponent;
  logic                 coarse_last;

  always_comb begin
    for (int u = 0; u < WINDOW_UNITS; u++) begin
      window_unit[u] = line_data[u / LINE_UNITS][UNIT_BITS * (u % LINE_UNITS) +: UNIT_BITS];
    end
    for (int s = 0; s < COARSE_STEPS; s++) begin
      for (int k = 0; k < PICK_UNITS; k++) begin
        coarse_choice[s][UNIT_BITS * k +: UNIT_BITS] = window_unit[(4 * s + k) % WINDOW_UNITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    coarse_bits <= coarse_choice[{side, unit[4:2]}];
    coarse_offset <= unit[1:0];
    coarse_code <= beat_code;
    coarse_exponent <= beat_exponent;
    coarse_last <= beat_final;
  end

  // fine funnel stage and field split
  logic [BEAT_LLRS*FIELD_BITS-1:0] field_choice [16];
  logic                            field_valid;
  logic [BEAT_LLRS*FIELD_BITS-1:0] field_bits;
  logic [1:0]                      field_code;
  logic [2:0]                      field_exponent;
  logic                            field_last;

  always_comb begin
    for (int offset = 0; offset < 4; offset++) begin
      for (int code = 0; code < 4; code++) begin
        for (int i = 0; i < BEAT_LLRS; i++) begin
          for (int j = 0; j < FIELD_BITS; j++) begin
            field_choice[4 * offset + code][FIELD_BITS * i + j] = coarse_bits[UNIT_BITS * offset + (code + 3) * i + j];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coarse_valid) begin
      field_bits <= field_choice[{coarse_offset, coarse_code}];
      field_code <= coarse_code;
      field_exponent <= coarse_exponent;
      field_last <= coarse_last;
    end
  end

  // expansion
  logic [FIELD_BITS-1:0] field [BEAT_LLRS];
  logic [LLR_BITS-1:0]   extended [BEAT_LLRS];
  logic [BEAT_BITS-1:0]  expand_llr;
  logic                  expanded_valid;
  logic [BEAT_BITS-1:0]  expanded_llr;
  logic                  expanded_last;

  always_comb begin
    for (int i = 0; i < BEAT_LLRS; i++) begin
      field[i] = field_bits[FIELD_BITS * i +: FIELD_BITS];
      case (field_code)
        2'd0: extended[i] = {{5{field[i][2]}}, field[i][2:0]};
        2'd1: extended[i] = {{4{field[i][3]}}, field[i][3:0]};
        2'd2: extended[i] = {{3{field[i][4]}}, field[i][4:0]};
        default: extended[i] = {{2{field[i][5]}}, field[i][5:0]};
      endcase
      expand_llr[LLR_BITS * i +: LLR_BITS] = extended[i] << field_exponent;
    end
  end

  always_ff @(posedge clk) begin
    if (field_valid) begin
      expanded_llr <= expand_llr;
      expanded_last <= field_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coarse_valid <= 1'b0;
      field_valid <= 1'b0;
      expanded_valid <= 1'b0;
    end else begin
      coarse_valid <= beat_go;
      field_valid <= coarse_valid;
      expanded_valid <= field_valid;
    end
  end

  // stored-beat queue and output register
  logic [BEAT_BITS:0] queue_data [QUEUE_DEPTH];
  logic [1:0]         queue_read;
  logic [1:0]         queue_write;
  logic [2:0]         queue_count;
  logic               st_load;
  logic               queue_push;
  logic               queue_pop;

  assign st_load = !st_valid || st_ready;
  assign queue_pop = st_load && queue_count != 3'd0;
  assign queue_push = expanded_valid && (queue_count != 3'd0 || !st_load);

  always_ff @(posedge clk) begin
    if (queue_push)
      queue_data[queue_write] <= {expanded_last, expanded_llr};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
      beat_credit <= 3'(BEAT_CREDITS);
      st_valid <= 1'b0;
      st_last <= 1'b0;
    end else begin
      if (queue_push)
        queue_write <= queue_write + 2'd1;
      if (queue_pop)
        queue_read <= queue_read + 2'd1;
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      beat_credit <= beat_credit + 3'(st_valid && st_ready) - 3'(beat_go);
      if (queue_pop) begin
        st_valid <= 1'b1;
        st_last <= queue_data[queue_read][BEAT_BITS];
      end else if (st_load) begin
        st_valid <= expanded_valid;
        if (expanded_valid)
          st_last <= expanded_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop)
      st_llr <= queue_data[queue_read][BEAT_BITS-1:0];
    else if (st_load && expanded_valid)
      st_llr <= expanded_llr;
  end

endmodule
