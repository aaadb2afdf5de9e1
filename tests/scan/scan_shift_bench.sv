`timescale 1ns/1ps

module scan_shift_bench;

  // level and chains, written from the stitch record
  `include "scan_level.svh"

  localparam int GAP = 48;
  localparam int STREAM = 1 + GAP + LONGEST + 64;
  localparam int CYCLES = STREAM + LONGEST;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire [SCAN_WIDTH-1:0] scan_out;

  `SCAN_DUT dut (
    .clk(clk),
`ifdef SCAN_HCLK
    .hclk(clk),
`endif
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // a walking one, then a random word longer than the longest chain
  bit [STREAM-1:0] stream [CHAINS];
  int unsigned state;

  function automatic bit next_bit();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[31];
  endfunction

  function automatic logic expected(int chain, int cycle);
    return stream[chain][cycle - LENGTH[chain]] ^ LENGTH[chain][0];
  endfunction

  int mismatches [CHAINS];
  int checked [CHAINS];
  int ones [CHAINS];

  initial begin
    state = 32'h2545f491;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = '0;
      stream[chain][0] = 1'b1;
      for (int index = 1 + GAP; index < STREAM; index++)
        stream[chain][index] = next_bit();
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + STREAM) begin
          checked[chain]++;
          if (scan_out[NUMBER[chain]] === (1'b1 ^ LENGTH[chain][0]))
            ones[chain] += cycle < LENGTH[chain] + 1 + GAP;
          if (scan_out[NUMBER[chain]] !== expected(chain, cycle)) begin
            if (mismatches[chain] < 5)
              $display("chain %0d: cycle %0d, scan_out %b, expected %b (bit %0d of the stream)", NUMBER[chain],
                       cycle, scan_out[NUMBER[chain]], expected(chain, cycle), cycle - LENGTH[chain]);
            mismatches[chain]++;
          end
        end
        scan_in[NUMBER[chain]] = cycle < STREAM ? stream[chain][cycle] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d on %s: %0d flops, %s, %0d bits checked, walking one seen %0d times, %0d mismatches",
               NUMBER[chain], CLOCK[chain], LENGTH[chain], LENGTH[chain][0] ? "inverting" : "not inverting",
               checked[chain], ones[chain], mismatches[chain]);
    $display("scan: %0d chains of %0d to %0d flops, %0d bits checked, %0d mismatches", CHAINS, LENGTH.min()[0],
             LONGEST, checked.sum(), mismatches.sum());
    if (mismatches.sum() == 0 && ones.sum() == CHAINS)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
