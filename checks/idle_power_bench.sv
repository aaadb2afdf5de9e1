module hsb_power_bench;

  hsb_tb bench ();

  string window = "idle";
  string stop = "end";
  string activity = "activity.saif";
  int settle = 200;
  int length = 2000;

  longint start_cycle = -1;
  bit [3:0] lane_started = '0;
  bit counting = 0;

  longint demap_beats [4];
  longint decoder_beats [4];
  longint axi_transfers;
  longint feedback_messages;
  longint ahb_transfers;

  initial begin
    void'($value$plusargs("window=%s", window));
    void'($value$plusargs("stop=%s", stop));
    void'($value$plusargs("activity=%s", activity));
    void'($value$plusargs("settle=%d", settle));
    void'($value$plusargs("length=%d", length));
    if (window != "idle" && window != "workload")
      $fatal(1, "power_bench: window %s is neither idle nor workload", window);
    if (stop != "start" && stop != "end")
      $fatal(1, "power_bench: stop %s is neither start nor end", stop);

    // idle: the demappers and the MAC send nothing, so the core waits with its clock running once the bench has
    // enabled it
    if (window == "idle") begin
      force bench.demap_valid = '0;
      force bench.feedback_valid = 1'b0;
    end

    $dumpfile(activity);
    $dumpvars(0, bench.dut);
  end

  // window start
  // idle: every lane ready after reset, table initialisation and enable; workload: every lane has taken a beat
  always @(posedge bench.clk) begin
    lane_started <= lane_started | (bench.demap_valid & bench.demap_ready);
    if (start_cycle < 0 && window == "idle" && &bench.demap_ready)
      start_cycle <= bench.cycle + settle;
    if (start_cycle < 0 && window == "workload" && &lane_started)
      start_cycle <= bench.cycle + settle;
  end

  // transfers at every port inside the window
  always @(posedge bench.clk)
    if (counting) begin
      for (int lane = 0; lane < 4; lane++) begin
        demap_beats[lane] += bench.demap_valid[lane] && bench.demap_ready[lane];
        decoder_beats[lane] += bench.decoder_valid[lane] && bench.decoder_ready[lane];
      end
      axi_transfers += (bench.axi_arvalid && bench.axi_arready) + (bench.axi_awvalid && bench.axi_awready)
        + (bench.axi_wvalid && bench.axi_wready) + (bench.axi_rvalid && bench.axi_rready)
        + (bench.axi_bvalid && bench.axi_bready);
      feedback_messages += bench.feedback_valid && bench.feedback_ready;
    end

  always @(posedge bench.hclk)
    if (counting)
      ahb_transfers += bench.ahb_hsel && bench.ahb_htrans[1] && bench.ahb_hready;

  // both ends of the window fall on a falling edge of clk, so that two runs stopped at either end differ by
  // exactly the window
  always @(negedge bench.clk) begin
    if (start_cycle >= 0 && bench.cycle == start_cycle) begin
      counting = 1;
      $display("power_bench: start %0d", bench.cycle);
      if (stop == "start")
        $finish;
    end
    if (start_cycle >= 0 && bench.cycle == start_cycle + length) begin
      $display("power_bench: end %0d", bench.cycle);
      $display("power_bench: cycles %0d", length);
      $display("power_bench: demap_beats %0d %0d %0d %0d", demap_beats[0], demap_beats[1], demap_beats[2],
               demap_beats[3]);
      $display("power_bench: decoder_beats %0d %0d %0d %0d", decoder_beats[0], decoder_beats[1], decoder_beats[2],
               decoder_beats[3]);
      $display("power_bench: axi_transfers %0d", axi_transfers);
      $display("power_bench: feedback_messages %0d", feedback_messages);
      $display("power_bench: ahb_transfers %0d", ahb_transfers);
      $finish;
    end
  end

endmodule
