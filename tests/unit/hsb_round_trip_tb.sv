module hsb_round_trip_tb;
  import hsb_pkg::*;

  localparam int RANDOM_BLOCKS = 400;
  localparam int SHORT_BLOCKS = 200;
  localparam int WATCHDOG_CYCLES = 600000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // source to scale search
  logic                 source_valid = 1'b0;
  logic                 source_ready;
  logic [BEAT_BITS-1:0] source_llr = '0;
  logic                 source_first = 1'b0;
  logic                 source_last = 1'b0;
  logic [2:0]           cfg_width_max = 3'd6;

  // scale search to packer, through a gate that stalls both sides
  logic        search_valid;
  logic        search_ready;
  logic        link_open = 1'b0;
  logic [95:0] search_fields;
  logic [2:0]  search_w;
  logic [2:0]  search_e;
  logic        search_group_first;
  logic        search_block_last;
  logic        pack_valid;
  logic        pack_ready;

  // packed lines
  logic                   line_valid;
  logic                   line_ready = 1'b0;
  logic [LINE_BITS-1:0]   line_data;
  logic [HEADER_BITS-1:0] line_header;
  logic                   line_last;

  // unpacker
  logic                   up_cmd_valid = 1'b0;
  logic                   up_cmd_ready;
  logic                   up_cmd_discard = 1'b0;
  logic [8:0]             pf_lines_written;
  logic [8:0]             up_lines_done;
  logic                   pb_rd_en;
  logic                   pb_rd_grant = 1'b1;
  logic                   pb_read;
  logic [7:0]             pb_rd_addr;
  logic [LINE_BITS-1:0]   pb_rd_data;
  logic                   hb_rd_en;
  logic [7:0]             hb_rd_addr;
  logic [HEADER_BITS-1:0] hb_rd_data;
  logic                   st_valid;
  logic                   st_ready = 1'b0;
  logic [BEAT_BITS-1:0]   st_llr;
  logic                   st_last;

  always #5 clk = !clk;

  hsb_scale_search u_search (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(source_valid),
    .in_ready(source_ready),
    .in_llr(source_llr),
    .in_first(source_first),
    .in_last(source_last),
    .cfg_width_max(cfg_width_max),
    .out_valid(search_valid),
    .out_ready(search_ready),
    .out_fields(search_fields),
    .out_w(search_w),
    .out_e(search_e),
    .out_group_first(search_group_first),
    .out_block_last(search_block_last)
  );

  assign pack_valid = search_valid && link_open;
  assign search_ready = pack_ready && link_open;

  hsb_packer u_packer (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(pack_valid),
    .in_ready(pack_ready),
    .in_fields(search_fields),
    .in_w(search_w),
    .in_e(search_e),
    .in_group_first(search_group_first),
    .in_block_last(search_block_last),
    .line_valid(line_valid),
    .line_ready(line_ready),
    .line_data(line_data),
    .line_header(line_header),
    .line_last(line_last)
  );

  hsb_unpacker dut (
    .clk(clk),
    .rst_n(rst_n),
    .up_cmd_valid(up_cmd_valid),
    .up_cmd_ready(up_cmd_ready),
    .up_cmd_discard(up_cmd_discard),
    .pf_lines_written(pf_lines_written),
    .up_lines_done(up_lines_done),
    .pb_rd_en(pb_rd_en),
    .pb_rd_grant(pb_rd_grant),
    .pb_rd_addr(pb_rd_addr),
    .pb_rd_data(pb_rd_data),
    .hb_rd_en(hb_rd_en),
    .hb_rd_addr(hb_rd_addr),
    .hb_rd_data(hb_rd_data),
    .st_valid(st_valid),
    .st_ready(st_ready),
    .st_llr(st_llr),
    .st_last(st_last)
  );

  // ring writer: one line at a time, data and header each in a cycle that the unpacker leaves free
  logic [LINE_BITS-1:0]   held_data;
  logic [HEADER_BITS-1:0] held_header;
  logic                   held_valid = 1'b0;
  logic                   data_done = 1'b0;
  logic                   header_done = 1'b0;
  logic                   try_data = 1'b0;
  logic                   try_header = 1'b0;
  logic [8:0]             write_count = '0;
  logic                   ring_space;
  logic                   pb_write;
  logic                   hb_write;
  logic [8:0]             ring_used;

  assign pf_lines_written = write_count;
  assign ring_used = write_count - up_lines_done;
  assign ring_space = !ring_used[8];
  assign pb_read = pb_rd_en && pb_rd_grant;
  assign pb_write = held_valid && !data_done && try_data && ring_space && !pb_read;
  assign hb_write = held_valid && !header_done && try_header && ring_space && !hb_rd_en;

  for (genvar k = 0; k < 4; k++) begin : g_prefetch
    hsb_sram_256x128 u_sram (
      .clk(clk),
      .ce(pb_read || pb_write),
      .we(pb_write),
      .addr(pb_read ? pb_rd_addr : write_count[7:0]),
      .wdata(held_data[128 * k +: 128]),
      .rdata(pb_rd_data[128 * k +: 128])
    );
  end

  hsb_sram_256x34 u_header_sram (
    .clk(clk),
    .ce(hb_rd_en || hb_write),
    .we(hb_write),
    .addr(hb_rd_en ? hb_rd_addr : write_count[7:0]),
    .wdata(held_header),
    .rdata(hb_rd_data)
  );

  // reference model
  typedef struct packed {
    logic [BEAT_BITS-1:0] llr;
    logic                 first;
    logic                 last;
    logic [2:0]           cfg;
  } beat_t;

  beat_t                  stimulus [$];
  logic [BEAT_BITS:0]     expected [$];
  bit                     block_discard [$];
  bit                     block_late [$];
  int                     block_first_line [$];
  logic [LINE_BITS+HEADER_BITS-1:0] line_queue [$];
  int                     total_lines = 0;
  int                     stream_first_beat = 0;
  int                     long_first = 0;
  int                     long_last = 0;
  int                     short_first = 0;
  int                     short_last = 0;
  int                     discarded_blocks = 0;
  int                     exact_ends = 0;
  int                     tail_ends = 0;
  int                     boundary_splits = 0;
  int                     exponent_seen [6];
  int                     no_pattern [$];
  int                     split_pattern [$] = '{4, 4, 6, 4};
  int                     width_seen [7];

  function automatic int bits_needed(logic [7:0] x);
    int value;
    value = int'($signed(x));
    for (int b = 1; b <= 8; b++) begin
      if (value >= -(1 << (b - 1)) && value < (1 << (b - 1)))
        return b;
    end
    return 8;
  endfunction

  function automatic logic [7:0] llr_within(int b);
    int low;
    int high;
    low = -(1 << (b - 1));
    high = (1 << (b - 1)) - 1;
    return 8'($urandom_range(0, high - low) + low);
  endfunction

  task automatic add_block(int groups, logic [2:0] cfg, bit discard, int low_target, int high_target, bit exact,
                           int pattern [$]);
    logic [7:0]           group [32];
    logic [BEAT_BITS-1:0] stored;
    beat_t                beat;
    int                   target;
    int                   big;
    int                   limit;
    int                   b;
    int                   w;
    int                   e;
    int                   position;
    int                   start;
    int                   lines;
    position = 0;
    start = 0;
    w = 3;
    limit = cfg < 3 ? 3 : (cfg == 7 ? 6 : int'(cfg));
    for (int g = 0; g < groups; g++) begin
      target = g < pattern.size() ? pattern[g] : $urandom_range(low_target, high_target);
      for (int i = 0; i < 32; i++)
        group[i] = llr_within($urandom_range(1, target));
      big = $urandom_range(0, 31);
      if (exact || g < pattern.size() || $urandom_range(0, 1) == 0)
        group[big] = target == 1 ? 8'hff : 8'(-(1 << (target - 1)));
      b = 1;
      for (int i = 0; i < 32; i++) begin
        if (bits_needed(group[i]) > b)
          b = bits_needed(group[i]);
      end
      w = b < 3 ? 3 : (b > limit ? limit : b);
      e = b > w ? b - w : 0;
      width_seen[w] = width_seen[w] + 1;
      exponent_seen[e] = exponent_seen[e] + 1;
      for (int half = 0; half < 2; half++) begin
        for (int i = 0; i < 16; i++) begin
          beat.llr[8 * i +: 8] = group[16 * half + i];
          stored[8 * i +: 8] = 8'((int'($signed(group[16 * half + i])) >>> e) << e);
        end
        beat.first = g == 0 && half == 0;
        beat.last = g == groups - 1 && half == 1;
        beat.cfg = cfg;
        stimulus.push_back(beat);
        if (!discard)
          expected.push_back({beat.last, stored});
      end
      start = position;
      position = position + 32 * w;
    end
    lines = (position + LINE_BITS - 1) / LINE_BITS;
    block_first_line.push_back(total_lines);
    total_lines = total_lines + lines;
    block_discard.push_back(discard);
    block_late.push_back($urandom_range(0, 2) == 0);
    if (discard)
      discarded_blocks = discarded_blocks + 1;
    if (position % LINE_BITS == 0)
      exact_ends = exact_ends + 1;
    if ((start + 16 * w) / LINE_BITS != (position - 1) / LINE_BITS && (start + 16 * w) % LINE_BITS != 0)
      tail_ends = tail_ends + 1;
    if ((start + 16 * w) % LINE_BITS == 0)
      boundary_splits = boundary_splits + 1;
  endtask

  initial begin
    for (int k = 0; k < RANDOM_BLOCKS; k++) begin
      case ($urandom_range(0, 8))
        0: add_block(1, 3'($urandom_range(0, 7)), $urandom_range(0, 5) == 0, 1, 8, 0, no_pattern);
        1: add_block($urandom_range(20, 80), 3'($urandom_range(0, 7)), $urandom_range(0, 5) == 0, 1, 8, 0, no_pattern);
        2: add_block(8, 3'd6, $urandom_range(0, 5) == 0, 4, 4, 1, no_pattern);
        3: add_block($urandom_range(2, 12), 3'd6, $urandom_range(0, 5) == 0, 6, 8, 1, no_pattern);
        4: add_block($urandom_range(2, 12), 3'd0, $urandom_range(0, 5) == 0, 1, 3, 0, no_pattern);
        5: add_block(4, 3'd6, $urandom_range(0, 5) == 0, 1, 8, 0, split_pattern);
        default: add_block($urandom_range(1, 16), 3'($urandom_range(0, 7)), $urandom_range(0, 5) == 0, 1, 8, 0, no_pattern);
      endcase
    end
    stream_first_beat = stimulus.size();
    long_first = expected.size();
    add_block(MAX_BLOCK_BEATS / 2, 3'd6, 1'b0, 6, 8, 1, no_pattern);
    long_last = expected.size() - 1;
    short_first = expected.size();
    for (int k = 0; k < SHORT_BLOCKS; k++)
      add_block($urandom_range(1, 3), 3'($urandom_range(3, 6)), 1'b0, 1, 8, 0, no_pattern);
    short_last = expected.size() - 1;
  end

  function automatic bit chance(int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  int  cycle = 0;
  int  next_beat = 0;
  int  next_command = 0;
  int  received = 0;
  int  lines_packed = 0;
  int  lines_written = 0;
  int  pb_reads = 0;
  int  refused = 0;
  int  hb_reads = 0;
  int  errors = 0;
  bit  streaming = 1'b0;
  bit  primed = 1'b0;
  int  long_start = -1;
  int  long_end = -1;
  int  short_start = -1;
  int  short_end = -1;

  always @(posedge clk) begin
    bit fresh;
    bit completed;
    logic [7:0] offset;
    cycle <= cycle + 1;
    if (rst_n) begin
      // source
      fresh = !source_valid || source_ready;
      if (fresh) begin
        if (next_beat < stimulus.size() && (streaming || chance(80))) begin
          source_llr <= stimulus[next_beat].llr;
          source_first <= stimulus[next_beat].first;
          source_last <= stimulus[next_beat].last;
          cfg_width_max <= stimulus[next_beat].first ? stimulus[next_beat].cfg : 3'($urandom);
          source_valid <= 1'b1;
          next_beat <= next_beat + 1;
          if (next_beat == stream_first_beat)
            streaming <= 1'b1;
        end else begin
          source_valid <= 1'b0;
        end
      end

      // stalls
      link_open <= streaming || chance(70);
      line_ready <= streaming || chance(60);

      // lines into the ring
      if (line_valid && line_ready) begin
        line_queue.push_back({line_header, line_data});
        lines_packed <= lines_packed + 1;
        if (lines_packed + 1 == total_lines)
          primed <= 1'b1;
      end
      completed = held_valid && (data_done || pb_write) && (header_done || hb_write);
      if (pb_write)
        data_done <= 1'b1;
      if (hb_write)
        header_done <= 1'b1;
      if (completed) begin
        write_count <= write_count + 9'd1;
        lines_written <= lines_written + 1;
        data_done <= 1'b0;
        header_done <= 1'b0;
      end
      if ((!held_valid || completed) && line_queue.size() != 0) begin
        {held_header, held_data} <= line_queue.pop_front();
        held_valid <= 1'b1;
      end else if (completed) begin
        held_valid <= 1'b0;
      end
      try_data <= primed || chance(60);
      try_header <= primed || chance(60);

      // the buffer refuses a quarter of the cycles, as lines that have waited two cycles would
      pb_rd_grant <= !chance(25);
      if (pb_rd_en && !pb_rd_grant)
        refused <= refused + 1;

      // read-port checks
      if (pb_read) begin
        pb_reads <= pb_reads + 1;
        offset = pb_rd_addr - up_lines_done[7:0];
        if ({1'b0, offset} >= ring_used) begin
          $display("BENCH FAIL prefetch read of slot %0d outside the ring at cycle %0d", pb_rd_addr, cycle);
          errors <= errors + 1;
        end
      end
      if (hb_rd_en) begin
        hb_reads <= hb_reads + 1;
        offset = hb_rd_addr - up_lines_done[7:0];
        if ({1'b0, offset} >= ring_used) begin
          $display("BENCH FAIL header read of slot %0d outside the ring at cycle %0d", hb_rd_addr, cycle);
          errors <= errors + 1;
        end
      end

      // block commands
      if (!up_cmd_valid || up_cmd_ready) begin
        // a late command comes only once its block's first line is in the ring
        if (next_command < block_discard.size() && (streaming || chance(30))
            && (streaming || !block_late[next_command] || lines_written > block_first_line[next_command])) begin
          up_cmd_valid <= 1'b1;
          up_cmd_discard <= block_discard[next_command];
          next_command <= next_command + 1;
        end else begin
          up_cmd_valid <= 1'b0;
        end
      end

      // stored beats
      if (received + int'(st_valid && st_ready) >= long_first)
        st_ready <= primed;
      else
        st_ready <= chance(70);
      if (st_valid && st_ready) begin
        if (received >= expected.size()) begin
          $display("BENCH FAIL extra stored beat at cycle %0d", cycle);
          errors <= errors + 1;
        end else if ({st_last, st_llr} !== expected[received]) begin
          $display("BENCH FAIL stored beat %0d: last %b llr %h, expected last %b llr %h", received, st_last, st_llr,
                   expected[received][BEAT_BITS], expected[received][BEAT_BITS-1:0]);
          errors <= errors + 1;
        end
        if (received == long_first)
          long_start <= cycle;
        if (received == long_last)
          long_end <= cycle;
        if (received == short_first)
          short_start <= cycle;
        if (received == short_last)
          short_end <= cycle;
        received <= received + 1;
      end
    end
  end

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait ((received == expected.size() && int'(up_lines_done) == total_lines % 512) || errors > 10);
    repeat (50) @(posedge clk);
    if (received != expected.size() || lines_packed != total_lines) begin
      $display("BENCH FAIL %0d of %0d stored beats, %0d of %0d lines", received, expected.size(), lines_packed,
               total_lines);
      errors = errors + 1;
    end
    if (int'(up_lines_done) != total_lines % 512 || st_valid) begin
      $display("BENCH FAIL unpacker finished at line count %0d with %0d lines written", up_lines_done, total_lines);
      errors = errors + 1;
    end
    if (hb_reads != total_lines || pb_reads > total_lines) begin
      $display("BENCH FAIL %0d header reads and %0d line reads for %0d lines", hb_reads, pb_reads, total_lines);
      errors = errors + 1;
    end
    if (long_end - long_start > long_last - long_first) begin
      $display("BENCH FAIL long block took %0d cycles for %0d beats", long_end - long_start + 1,
               long_last - long_first + 1);
      errors = errors + 1;
    end
    if (refused == 0) begin
      $display("BENCH FAIL no read was refused");
      errors = errors + 1;
    end
    if (exact_ends == 0 || tail_ends == 0 || boundary_splits == 0 || discarded_blocks == 0) begin
      $display("BENCH FAIL cases missed: %0d exact ends, %0d tail ends, %0d split groups, %0d discarded blocks",
               exact_ends, tail_ends, boundary_splits, discarded_blocks);
      errors = errors + 1;
    end
    for (int w = 3; w <= 6; w++) begin
      if (width_seen[w] == 0) begin
        $display("BENCH FAIL no group of width %0d", w);
        errors = errors + 1;
      end
    end
    for (int e = 0; e <= 5; e++) begin
      if (exponent_seen[e] == 0) begin
        $display("BENCH FAIL no group with exponent %0d", e);
        errors = errors + 1;
      end
    end
    $display("round trip: %0d blocks (%0d discarded), %0d lines, %0d stored beats checked", block_discard.size(),
             discarded_blocks, total_lines, received);
    $display("round trip: %0d exact ends, %0d tail ends, %0d groups split at a line end", exact_ends, tail_ends,
             boundary_splits);
    $display("round trip: long block %0d beats in %0d cycles, short blocks %0d beats in %0d cycles",
             long_last - long_first + 1, long_end - long_start + 1, short_last - short_first + 1,
             short_end - short_start + 1);
    $display("round trip: %0d line reads, %0d cycles of a read refused", pb_reads, refused);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish(0);
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL watchdog at cycle %0d, %0d of %0d stored beats, %0d lines done", cycle, received,
             expected.size(), up_lines_done);
    $finish(0);
  end

endmodule
