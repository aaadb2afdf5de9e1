module hsb_scale_search_tb;
  import hsb_pkg::*;

  localparam int RANDOM_BLOCKS = 400;
  localparam int STREAM_BEATS = 2000;
  localparam int WATCHDOG_CYCLES = 200000;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 in_valid = 1'b0;
  logic                 in_ready;
  logic [BEAT_BITS-1:0] in_llr = '0;
  logic                 in_first = 1'b0;
  logic                 in_last = 1'b0;
  logic [2:0]           cfg_width_max = 3'd6;
  logic                 out_valid;
  logic                 out_ready = 1'b0;
  logic [95:0]          out_fields;
  logic [2:0]           out_w;
  logic [2:0]           out_e;
  logic                 out_group_first;
  logic                 out_block_last;

  hsb_scale_search dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_llr(in_llr),
    .in_first(in_first),
    .in_last(in_last),
    .cfg_width_max(cfg_width_max),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_fields(out_fields),
    .out_w(out_w),
    .out_e(out_e),
    .out_group_first(out_group_first),
    .out_block_last(out_block_last)
  );

  always #5 clk = !clk;

  // one stimulus beat: llr, first, last, cfg shown with it
  typedef struct packed {
    logic [BEAT_BITS-1:0] llr;
    logic                 first;
    logic                 last;
    logic [2:0]           cfg;
  } beat_t;

  // one expected output beat
  typedef struct packed {
    logic [95:0] fields;
    logic [2:0]  w;
    logic [2:0]  e;
    logic        group_first;
    logic        block_last;
  } result_t;

  beat_t   stimulus [$];
  result_t expected [$];
  int      stream_first_beat = 0;
  int      cycle = 0;
  int      accepted = 0;
  int      received = 0;
  int      errors = 0;
  int      stream_start = -1;
  int      stream_end = -1;
  int      total_beats = 0;
  int      width_seen [7];
  int      exponent_seen [6];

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

  // a group with a chosen largest width, sometimes at an extreme value
  task automatic add_group(bit first, bit last, logic [2:0] cfg);
    logic [7:0] group [32];
    int target;
    int big;
    int limit;
    int w;
    int e;
    int b;
    beat_t beat;
    result_t result;
    target = $urandom_range(1, 8);
    for (int i = 0; i < 32; i++)
      group[i] = llr_within($urandom_range(1, target));
    big = $urandom_range(0, 31);
    case ($urandom_range(0, 3))
      0: group[big] = target == 1 ? 8'hff : 8'(-(1 << (target - 1)));
      1: group[big] = target == 1 ? 8'h00 : 8'((1 << (target - 1)) - 1);
      default: group[big] = llr_within(target);
    endcase
    b = 1;
    for (int i = 0; i < 32; i++) begin
      if (bits_needed(group[i]) > b)
        b = bits_needed(group[i]);
    end
    limit = cfg < 3 ? 3 : (cfg == 7 ? 6 : int'(cfg));
    w = b < 3 ? 3 : (b > limit ? limit : b);
    e = b > w ? b - w : 0;
    width_seen[w] = width_seen[w] + 1;
    exponent_seen[e] = exponent_seen[e] + 1;
    for (int half = 0; half < 2; half++) begin
      for (int i = 0; i < 16; i++) begin
        beat.llr[8 * i +: 8] = group[16 * half + i];
        result.fields[6 * i +: 6] = 6'((int'($signed(group[16 * half + i])) >>> e) & ((1 << w) - 1));
      end
      beat.first = first && half == 0;
      beat.last = last && half == 1;
      beat.cfg = cfg;
      result.w = 3'(w);
      result.e = 3'(e);
      result.group_first = half == 0;
      result.block_last = last && half == 1;
      stimulus.push_back(beat);
      expected.push_back(result);
    end
  endtask

  task automatic add_block(int groups, logic [2:0] cfg);
    for (int g = 0; g < groups; g++)
      add_group(g == 0, g == groups - 1, cfg);
  endtask

  function automatic bit chance(int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  initial begin
    for (int k = 0; k < RANDOM_BLOCKS; k++)
      add_block($urandom_range(0, 9) == 0 ? $urandom_range(20, 60) : $urandom_range(1, 6), 3'($urandom_range(0, 7)));
    stream_first_beat = stimulus.size();
    while (stimulus.size() < stream_first_beat + STREAM_BEATS)
      add_block(50, 3'($urandom_range(3, 6)));
    total_beats = stimulus.size();
  end

  // stimulus, with the configuration shown only at the first beat of a block
  int next_beat = 0;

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
        if (next_beat < total_beats && (next_beat != stream_first_beat || received == stream_first_beat)
            && (streaming || chance(70))) begin
          in_llr <= stimulus[next_beat].llr;
          in_first <= stimulus[next_beat].first;
          in_last <= stimulus[next_beat].last;
          cfg_width_max <= stimulus[next_beat].first ? stimulus[next_beat].cfg : 3'($urandom);
          in_valid <= 1'b1;
          next_beat <= next_beat + 1;
        end else begin
          in_valid <= 1'b0;
        end
      end
      out_ready <= streaming || chance(60);
      if (out_valid && out_ready) begin
        if (received >= total_beats) begin
          $display("BENCH FAIL extra output beat at cycle %0d", cycle);
          errors <= errors + 1;
        end else if ({out_fields, out_w, out_e, out_group_first, out_block_last} !== expected[received]) begin
          $display("BENCH FAIL beat %0d: fields %h w %0d e %0d first %b last %b, expected fields %h w %0d e %0d first %b last %b",
                   received, out_fields, out_w, out_e, out_group_first, out_block_last, expected[received].fields,
                   expected[received].w, expected[received].e, expected[received].group_first,
                   expected[received].block_last);
          errors <= errors + 1;
        end
        received <= received + 1;
      end
    end
  end

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (received == total_beats || errors > 10);
    repeat (20) @(posedge clk);
    if (received != total_beats) begin
      $display("BENCH FAIL %0d beats received, %0d expected", received, total_beats);
      errors = errors + 1;
    end
    if (stream_end - stream_start > total_beats - stream_first_beat - 1) begin
      $display("BENCH FAIL streaming took %0d cycles for %0d beats", stream_end - stream_start + 1,
               total_beats - stream_first_beat);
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
    $display("scale search: %0d beats checked, %0d streamed in %0d cycles", received, total_beats - stream_first_beat,
             stream_end - stream_start + 1);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish(0);
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL watchdog at cycle %0d, %0d of %0d beats received", cycle, received, total_beats);
    $finish(0);
  end

endmodule
