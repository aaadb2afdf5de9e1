module hsb_combiner_tb;
  import hsb_pkg::*;

  parameter int SLICES = COMBINE_SLICES;

  localparam int PASSES = (4 + SLICES - 1) / SLICES;
  localparam int RANDOM_BEATS = 5000;
  localparam int STREAM_BEATS = 1000;
  localparam int TOTAL_BEATS = RANDOM_BEATS + STREAM_BEATS;
  localparam int WATCHDOG_CYCLES = 100000;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 in_valid = 1'b0;
  logic                 in_ready;
  logic [BEAT_BITS-1:0] in_new = '0;
  logic [BEAT_BITS-1:0] in_stored = '0;
  logic [14:0]          in_meta = '0;
  logic                 out_valid;
  logic                 out_ready = 1'b0;
  logic [BEAT_BITS-1:0] out_sum;
  logic [14:0]          out_meta;

  hsb_combiner #(.SLICES(SLICES)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_new(in_new),
    .in_stored(in_stored),
    .in_meta(in_meta),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_sum(out_sum),
    .out_meta(out_meta)
  );

  always #5 clk = !clk;

  logic [BEAT_BITS+14:0] expected [$];
  int cycle = 0;
  int offered = 0;
  int accepted = 0;
  int received = 0;
  int errors = 0;
  int stream_start = -1;
  int stream_end = -1;
  int withdrawn = 0;
  int withdrawn_q = 0;

  function automatic logic [LLR_BITS-1:0] random_llr();
    case ($urandom_range(0, 7))
      0: return 8'h80;
      1: return 8'h7f;
      2: return 8'($urandom_range(0, 15) - 8);
      default: return 8'($urandom);
    endcase
  endfunction

  function automatic logic [LLR_BITS-1:0] reference_sum(logic [LLR_BITS-1:0] a, logic [LLR_BITS-1:0] b);
    int sum;
    sum = int'($signed(a)) + int'($signed(b));
    if (sum > 127)
      sum = 127;
    if (sum < -128)
      sum = -128;
    return 8'(sum);
  endfunction

  function automatic logic [BEAT_BITS+14:0] reference_beat(logic [BEAT_BITS-1:0] a, logic [BEAT_BITS-1:0] b,
                                                           logic [14:0] meta);
    logic [BEAT_BITS-1:0] sum;
    for (int i = 0; i < BEAT_LLRS; i++)
      sum[8 * i +: 8] = reference_sum(a[8 * i +: 8], b[8 * i +: 8]);
    return {meta, sum};
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  // stimulus and checks
  always @(posedge clk) begin
    logic [BEAT_BITS-1:0] next_new;
    logic [BEAT_BITS-1:0] next_stored;
    bit streaming;
    bit fresh;
    cycle <= cycle + 1;
    streaming = offered >= RANDOM_BEATS;
    if (rst_n) begin
      fresh = !in_valid;
      if (in_valid && in_ready) begin
        expected.push_back(reference_beat(in_new, in_stored, in_meta));
        accepted <= accepted + 1;
        if (accepted == RANDOM_BEATS)
          stream_start <= cycle;
        if (accepted == TOTAL_BEATS - 1)
          stream_end <= cycle;
        fresh = 1'b1;
      end

      // a beat withdrawn between its passes comes back with other stored LLRs, as when an ACK cancels the
      // prepared block under its first beat
      if (in_valid && !in_ready && !streaming && chance(20)) begin
        in_valid <= 1'b0;
        withdrawn <= withdrawn + 1;
      end else if (withdrawn_q != withdrawn) begin
        withdrawn_q <= withdrawn;
        in_stored <= chance(50) ? '0 : ~in_stored;
        in_valid <= 1'b1;
      end else if (fresh) begin
        if (offered < TOTAL_BEATS && (streaming || chance(70))) begin
          for (int i = 0; i < BEAT_LLRS; i++) begin
            next_new[8 * i +: 8] = random_llr();
            next_stored[8 * i +: 8] = random_llr();
          end
          in_new <= next_new;
          in_stored <= next_stored;
          in_meta <= 15'($urandom);
          in_valid <= 1'b1;
          offered <= offered + 1;
        end else begin
          in_valid <= 1'b0;
        end
      end
      out_ready <= streaming || chance(60);
      if (out_valid && out_ready) begin
        if (expected.size() == 0) begin
          $display("BENCH FAIL output beat with nothing expected at cycle %0d", cycle);
          errors <= errors + 1;
        end else if ({out_meta, out_sum} !== expected[0]) begin
          $display("BENCH FAIL beat %0d: got %h expected %h", received, {out_meta, out_sum}, expected[0]);
          errors <= errors + 1;
          void'(expected.pop_front());
        end else begin
          void'(expected.pop_front());
        end
        received <= received + 1;
      end
    end
  end

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (received == TOTAL_BEATS || errors > 10);
    repeat (5) @(posedge clk);
    if (errors == 0 && (stream_end - stream_start) > (STREAM_BEATS - 1) * PASSES) begin
      $display("BENCH FAIL streaming took %0d cycles for %0d beats", stream_end - stream_start, STREAM_BEATS);
      errors = errors + 1;
    end
    $display("combiner SLICES=%0d: %0d beats checked, %0d withdrawn, %0d streamed in %0d cycles", SLICES, received,
             withdrawn, STREAM_BEATS, stream_end - stream_start + 1);
    if (errors == 0 && expected.size() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish(0);
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL watchdog at cycle %0d, %0d of %0d beats received", cycle, received, TOTAL_BEATS);
    $finish(0);
  end

endmodule
