`timescale 1ps/1ps

module hsb_top_xprop;

  import hsb_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int RESET_ACTED = 16;
  localparam int REPORTS = 8;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #339 clk = ~clk;
  initial begin
    #251;
    forever #1000 hclk = ~hclk;
  end

  // every input is driven from the start
  logic [24:0]                scan_out;
  logic [LANES-1:0]           demap_valid = '0;
  logic [LANES-1:0]           demap_ready;
  logic [LANES*BEAT_BITS-1:0] demap_llr = '0;
  logic [LANES-1:0]           demap_first = '0;
  logic [LANES-1:0]           demap_last = '0;
  logic [LANES*TAG_BITS-1:0]  demap_tag = '0;
  logic [LANES-1:0]           decoder_valid;
  logic [LANES-1:0]           decoder_ready = '1;
  logic [LANES*BEAT_BITS-1:0] decoder_llr;
  logic [LANES-1:0]           decoder_first;
  logic [LANES-1:0]           decoder_last;
  logic [LANES*TAG_BITS-1:0]  decoder_tag;

  wire                 axi_arvalid;
  wire                 axi_arready;
  wire [3:0]           axi_arid;
  wire [ADDR_BITS-1:0] axi_araddr;
  wire [7:0]           axi_arlen;
  wire [2:0]           axi_arsize;
  wire [1:0]           axi_arburst;
  wire                 axi_rvalid;
  wire                 axi_rready;
  wire [3:0]           axi_rid;
  wire [LINE_BITS-1:0] axi_rdata;
  wire [1:0]           axi_rresp;
  wire                 axi_rlast;
  wire                 axi_awvalid;
  wire                 axi_awready;
  wire [3:0]           axi_awid;
  wire [ADDR_BITS-1:0] axi_awaddr;
  wire [7:0]           axi_awlen;
  wire [2:0]           axi_awsize;
  wire [1:0]           axi_awburst;
  wire                 axi_wvalid;
  wire                 axi_wready;
  wire [LINE_BITS-1:0] axi_wdata;
  wire [63:0]          axi_wstrb;
  wire                 axi_wlast;
  wire                 axi_bvalid;
  wire                 axi_bready;
  wire [3:0]           axi_bid;
  wire [1:0]           axi_bresp;

  logic        feedback_valid = 1'b0;
  logic        feedback_ready;
  logic [31:0] feedback_msg = '0;

  logic        ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        ahb_irq;

  hsb_top dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .scan_en(1'b0),
    .scan_in(25'd0),
    .scan_out(scan_out),
    .demap_valid(demap_valid),
    .demap_ready(demap_ready),
    .demap_llr(demap_llr),
    .demap_first(demap_first),
    .demap_last(demap_last),
    .demap_tag(demap_tag),
    .decoder_valid(decoder_valid),
    .decoder_ready(decoder_ready),
    .decoder_llr(decoder_llr),
    .decoder_first(decoder_first),
    .decoder_last(decoder_last),
    .decoder_tag(decoder_tag),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .feedback_valid(feedback_valid),
    .feedback_ready(feedback_ready),
    .feedback_msg(feedback_msg),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd3),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq)
  );

  // memory with a fixed latency, always ready
  wire        commit_valid;
  wire [3:0]  commit_id;
  wire [39:0] commit_addr;
  wire [511:0] commit_data;
  int         memory_errors;
  int         memory_reads;
  int         memory_writes;

  hsb_tb_axi_memory memory (
    .clk(clk),
    .rst_n(rst_n),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .seed(64'd1),
    .latency_min(8),
    .latency_max(8),
    .ready_percent(100),
    .gap_percent(0),
    .interleave(1'b1),
    .read_error_toggle(1'b0),
    .write_error_toggle(1'b0),
    .stray_read_toggle(1'b0),
    .stray_write_toggle(1'b0),
    .stray_id(4'd0),
    .hold_arready(1'b0),
    .hold_awready(1'b0),
    .hold_wready(1'b0),
    .hold_bvalid(1'b0),
    .response_latency(-1),
    .commit_valid(commit_valid),
    .commit_id(commit_id),
    .commit_addr(commit_addr),
    .commit_data(commit_data),
    .protocol_errors(memory_errors),
    .reads_outstanding(memory_reads),
    .writes_outstanding(memory_writes)
  );

  // unknown control outputs, sampled at every falling edge of their clock once the resets have acted
  bit checking = 0;
  bit traffic = 0;
  int unknowns = 0;
  bit failed = 0;
  int clk_cycles [2];
  int hclk_cycles [2];
  int ar_beats = 0;
  int aw_beats = 0;
  int r_beats = 0;
  int decoder_beats = 0;

  function automatic void expect_known(input string name, input bit unknown, input string value, input string clock);
    if (unknown) begin
      if (unknowns < REPORTS)
        $display("ERROR at %0t ps: %s is %s on %s cycle %0d %s", $time, name, value, clock,
                 clock == "clk" ? clk_cycles[traffic] : hclk_cycles[traffic],
                 traffic ? "of traffic" : rst_n === 1'b0 ? "in reset" : "without traffic");
      unknowns++;
    end
  endfunction

`define EXPECT_KNOWN(NAME, VALUE, CLOCK) expect_known(NAME, $isunknown(VALUE), $sformatf("%b", VALUE), CLOCK)

  always @(negedge clk) begin
    if (checking) begin
      clk_cycles[traffic]++;
      `EXPECT_KNOWN("demap_ready", demap_ready, "clk");
      `EXPECT_KNOWN("decoder_valid", decoder_valid, "clk");
      for (int lane = 0; lane < LANES; lane++)
        if (decoder_valid[lane] === 1'b1) begin
          `EXPECT_KNOWN($sformatf("decoder_first[%0d]", lane), decoder_first[lane], "clk");
          `EXPECT_KNOWN($sformatf("decoder_last[%0d]", lane), decoder_last[lane], "clk");
          `EXPECT_KNOWN($sformatf("decoder_tag of lane %0d", lane), decoder_tag[TAG_BITS*lane +: TAG_BITS], "clk");
        end
      `EXPECT_KNOWN("axi_arvalid", axi_arvalid, "clk");
      if (axi_arvalid === 1'b1)
        `EXPECT_KNOWN("AR id, address, length, size and burst",
                      {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst}, "clk");
      `EXPECT_KNOWN("axi_rready", axi_rready, "clk");
      `EXPECT_KNOWN("axi_awvalid", axi_awvalid, "clk");
      if (axi_awvalid === 1'b1)
        `EXPECT_KNOWN("AW id, address, length, size and burst",
                      {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst}, "clk");
      `EXPECT_KNOWN("axi_wvalid", axi_wvalid, "clk");
      if (axi_wvalid === 1'b1)
        `EXPECT_KNOWN("W strobes and last", {axi_wstrb, axi_wlast}, "clk");
      `EXPECT_KNOWN("axi_bready", axi_bready, "clk");
      `EXPECT_KNOWN("feedback_ready", feedback_ready, "clk");
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      hclk_cycles[traffic]++;
      `EXPECT_KNOWN("ahb_hreadyout", ahb_hreadyout, "hclk");
      `EXPECT_KNOWN("ahb_hresp", ahb_hresp, "hclk");
      `EXPECT_KNOWN("ahb_irq", ahb_irq, "hclk");
    end
  end

  always @(posedge clk) begin
    ar_beats += axi_arvalid === 1'b1 && axi_arready === 1'b1;
    aw_beats += axi_awvalid === 1'b1 && axi_awready === 1'b1;
    r_beats += axi_rvalid === 1'b1 && axi_rready === 1'b1;
    decoder_beats += $countones(decoder_valid & decoder_ready);
  end

  function automatic void finish();
    bit planned;
    planned = decoder_beats == 10 && ar_beats > 0 && r_beats > 0 && aw_beats > 0;
    $display("xprop: %0d clk and %0d hclk cycles without traffic, %0d and %0d with it ", clk_cycles[0],
             hclk_cycles[0], clk_cycles[1], hclk_cycles[1], "(%0d decoder beats, %0d AR, %0d R and %0d AW transfers), ",
             decoder_beats, ar_beats, r_beats, aw_beats, "%0d unknown samples of control outputs", unknowns);
    if (!planned)
      $display("ERROR: the traffic did not take place as planned");
    if (unknowns == 0 && memory_errors == 0 && planned && !failed)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // stimulus changes one step after the clock edge, as the clock-gate latches need
  task automatic ahb_transfer(input bit write, input logic [11:0] offset, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_haddr = {20'd0, offset};
    ahb_hwrite = write;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwdata = wdata;
    for (int wait_states = 0; !ahb_hreadyout; wait_states++) begin
      if (wait_states > 200) begin
        $display("ERROR: AHB access to %h never completes", offset);
        failed = 1;
        finish();
      end
      @(posedge hclk);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic register_write(input logic [11:0] offset, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    ahb_transfer(1'b1, offset, data, unused, error);
  endtask

  task automatic send_message(input logic [31:0] message);
    @(posedge clk);
    #1;
    feedback_valid = 1'b1;
    feedback_msg = message;
    do @(posedge clk); while (feedback_ready !== 1'b1);
    #1;
    feedback_valid = 1'b0;
  endtask

  task automatic send_block(input int lane, input int beats, input logic [11:0] descriptor, input bit new_data);
    for (int beat = 0; beat < beats; beat++) begin
      @(posedge clk);
      #1;
      demap_valid[lane] = 1'b1;
      demap_first[lane] = beat == 0;
      demap_last[lane] = beat == beats - 1;
      demap_tag[TAG_BITS*lane +: TAG_BITS] = {new_data, descriptor};
      for (int llr = 0; llr < BEAT_LLRS; llr++)
        demap_llr[BEAT_BITS*lane + LLR_BITS*llr +: LLR_BITS] = LLR_BITS'(lane * 29 + beat * 7 - llr * 3);
      do @(posedge clk); while (demap_ready[lane] !== 1'b1);
      #1;
      demap_valid[lane] = 1'b0;
    end
  endtask

  logic [31:0] data;
  logic        error;
  int          polls;

  initial begin
    repeat (RESET_ACTED) @(posedge clk);
    checking = 1;
    repeat (8) @(posedge hclk);
    #1 hresetn = 1'b1;
    repeat (16) @(posedge clk);
    #1 rst_n = 1'b1;

    // idle until the tables are ready, and a while after
    polls = 0;
    do begin
      ahb_transfer(1'b0, 12'h010, '0, data, error);
      polls++;
    end while ((error !== 1'b0 || data[0] !== 1'b1) && polls < 400);
    if (polls >= 400) begin
      $display("ERROR: STATUS.ready not seen");
      failed = 1;
    end
    repeat (200) @(posedge clk);

    // blocks, a retransmission read back from memory, messages and an interrupt
    traffic = 1;
    register_write(12'h008, 32'h0000_0042);
    register_write(12'h024, 32'h0000_0007);
    register_write(12'h004, 32'h0000_0061);
    repeat (10) @(posedge clk);
    fork
      send_block(0, 4, 12'd5, 1'b1);
      send_block(3, 2, 12'd9, 1'b1);
    join
    repeat (600) @(posedge clk);
    send_message(32'h3000_0005);
    repeat (50) @(posedge clk);
    send_block(0, 4, 12'd5, 1'b0);
    repeat (600) @(posedge clk);
    send_message(32'h1000_0009);
    send_message(32'h7000_0001);
    repeat (50) @(posedge clk);
    ahb_transfer(1'b0, 12'h020, '0, data, error);
    register_write(12'h020, 32'h0000_0007);
    repeat (200) @(posedge clk);

    finish();
  end

  initial begin
    #20_000_000;
    $display("ERROR: watchdog expired");
    failed = 1;
    finish();
  end

endmodule
