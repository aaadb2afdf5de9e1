module hsb_packer_tb;
  import hsb_pkg::*;

  localparam int RANDOM_BLOCKS = 300;
  localparam int STREAM_BLOCKS = 4;
  localparam int WATCHDOG_CYCLES = 400000;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   in_valid = 1'b0;
  logic                   in_ready;
  logic [95:0]            in_fields = '0;
  logic [2:0]             in_w = 3'd3;
  logic [2:0]             in_e = 3'd0;
  logic                   in_group_first = 1'b0;
  logic                   in_block_last = 1'b0;
  logic                   line_valid;
  logic                   line_ready = 1'b0;
  logic [LINE_BITS-1:0]   line_data;
  logic [HEADER_BITS-1:0] line_header;
  logic                   line_last;

  hsb_packer dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_fields(in_fields),
    .in_w(in_w),
    .in_e(in_e),
    .in_group_first(in_group_first),
    .in_block_last(in_block_last),
    .line_valid(line_valid),
    .line_ready(line_ready),
    .line_data(line_data),
    .line_header(line_header),
    .line_last(line_last)
  );

  always #5 clk = !clk;

  typedef struct packed {
    logic [95:0] fields;
    logic [2:0]  w;
    logic [2:0]  e;
    logic        group_first;
    logic        block_last;
  } beat_t;

  typedef struct packed {
    logic [LINE_BITS-1:0]   data;
    logic [HEADER_BITS-1:0] header;
  } line_t;

  beat_t stimulus [$];
  line_t expected [$];
  int    stream_first_beat = 0;
  int    stream_first_line = 0;
  int    total_beats = 0;
  int    straddle_ends = 0;
  int    exact_ends = 0;
  int    six_group_lines = 0;

  // reference: the block's fields as one bit stream cut into lines
  task automatic add_block(int groups, int fixed_width);
    bit      stream [$];
    int      group_start [$];
    int      group_slot [$];
    int      lines;
    int      w;
    int      e;
    int      value;
    beat_t   beat;
    line_t   line;
    int      count;
    for (int g = 0; g < groups; g++) begin
      w = fixed_width != 0 ? fixed_width : $urandom_range(3, 6);
      e = $urandom_range(0, 5);
      group_start.push_back(stream.size());
      group_slot.push_back((e << 2) | (w - 3));
      for (int half = 0; half < 2; half++) begin
        beat.fields = $urandom_range(0, 1) == 0 ? '0 : {3{32'($urandom)}};
        for (int i = 0; i < 16; i++) begin
          value = $urandom_range(0, (1 << w) - 1);
          for (int j = 0; j < w; j++) begin
            beat.fields[6 * i + j] = value[j];
            stream.push_back(value[j]);
          end
        end
        beat.w = 3'(w);
        beat.e = 3'(e);
        beat.group_first = half == 0;
        beat.block_last = g == groups - 1 && half == 1;
        stimulus.push_back(beat);
      end
    end
    lines = (stream.size() + LINE_BITS - 1) / LINE_BITS;
    if (stream.size() % LINE_BITS == 0)
      exact_ends = exact_ends + 1;
    else if (group_start[groups - 1] < (lines - 1) * LINE_BITS)
      straddle_ends = straddle_ends + 1;
    for (int l = 0; l < lines; l++) begin
      line.data = '0;
      for (int b = 0; b < LINE_BITS; b++) begin
        if (l * LINE_BITS + b < stream.size())
          line.data[b] = stream[l * LINE_BITS + b];
      end
      line.header = '0;
      count = 0;
      for (int g = 0; g < groups; g++) begin
        if (group_start[g] >= l * LINE_BITS && group_start[g] < (l + 1) * LINE_BITS) begin
          line.header[3 + 5 * count +: 5] = 5'(group_slot[g]);
          count = count + 1;
        end
      end
      if (count == 6)
        six_group_lines = six_group_lines + 1;
      line.header[2:0] = 3'(count);
      line.header[33] = l == lines - 1;
      expected.push_back(line);
    end
  endtask

  function automatic bit chance(int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  initial begin
    for (int k = 0; k < RANDOM_BLOCKS; k++) begin
      case ($urandom_range(0, 5))
        0: add_block(1, 0);
        1: add_block($urandom_range(20, 60), 0);
        2: add_block($urandom_range(1, 20), 3);
        3: add_block(16, 0);
        default: add_block($urandom_range(1, 20), 0);
      endcase
    end
    add_block(8, 4);
    add_block(3, 6);
    add_block(6, 6);
    stream_first_beat = stimulus.size();
    stream_first_line = expected.size();
    for (int k = 0; k < STREAM_BLOCKS; k++) begin
      add_block(792, 0);
      add_block(3, 6);
      add_block(3, 6);
      add_block(1, 0);
    end
    total_beats = stimulus.size();
  end

  int cycle = 0;
  int next_beat = 0;
  int accepted = 0;
  int received = 0;
  int errors = 0;
  int stream_start = -1;
  int stream_end = -1;

  always @(posedge clk) begin
    bit streaming;
    bit fresh;
    cycle <= cycle + 1;
    streaming = next_beat >= stream_first_beat;
    if (rst_n) begin
      fresh = !in_valid;
      if (in_valid && in_ready) begin
        if (accepted == stream_first_beat)
          stream_start <= cycle;
        if (accepted == total_beats - 1)
          stream_end <= cycle;
        accepted <= accepted + 1;
        fresh = 1'b1;
      end
      if (fresh) begin
        if (next_beat < total_beats && (next_beat != stream_first_beat || received == stream_first_line)
            && (streaming || chance(75))) begin
          in_fields <= stimulus[next_beat].fields;
          in_w <= stimulus[next_beat].w;
          in_e <= stimulus[next_beat].e;
          in_group_first <= stimulus[next_beat].group_first;
          in_block_last <= stimulus[next_beat].block_last;
          in_valid <= 1'b1;
          next_beat <= next_beat + 1;
        end else begin
          in_valid <= 1'b0;
        end
      end
      line_ready <= streaming || chance(50);
      if (line_valid && line_ready) begin
        if (received >= expected.size()) begin
          $display("BENCH FAIL extra line at cycle %0d", cycle);
          errors <= errors + 1;
        end else if (line_data !== expected[received].data || line_header !== expected[received].header
                     || line_last !== expected[received].header[33]) begin
          $display("BENCH FAIL line %0d: header %h last %b, expected header %h", received, line_header, line_last,
                   expected[received].header);
          if (line_data !== expected[received].data)
            $display("BENCH FAIL line %0d data differs: %h", received, line_data ^ expected[received].data);
          errors <= errors + 1;
        end
        received <= received + 1;
      end
    end
  end

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait ((accepted == total_beats && received == expected.size()) || errors > 10);
    repeat (20) @(posedge clk);
    if (received != expected.size()) begin
      $display("BENCH FAIL %0d lines received, %0d expected", received, expected.size());
      errors = errors + 1;
    end
    if (stream_end - stream_start > total_beats - stream_first_beat - 1) begin
      $display("BENCH FAIL streaming took %0d cycles for %0d beats", stream_end - stream_start + 1,
               total_beats - stream_first_beat);
      errors = errors + 1;
    end
    if (straddle_ends == 0 || exact_ends == 0 || six_group_lines == 0) begin
      $display("BENCH FAIL cases missed: %0d straddling ends, %0d exact ends, %0d lines of six groups", straddle_ends,
               exact_ends, six_group_lines);
      errors = errors + 1;
    end
    $display("packer: %0d beats, %0d lines checked (%0d straddling ends, %0d exact ends), %0d beats streamed in %0d cycles",
             accepted, received, straddle_ends, exact_ends, total_beats - stream_first_beat, stream_end - stream_start + 1);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish(0);
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL watchdog at cycle %0d, %0d of %0d lines received", cycle, received, expected.size());
    $finish(0);
  end

endmodule
