`timescale 1ps / 1ps

module hsb_top_smoke_tb;

  import hsb_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  int   errors = 0;
  int   cycle = 0;

  always #339 clk = ~clk;
  initial begin
    #251;
    forever #1000 hclk = ~hclk;
  end
  always @(posedge clk) cycle <= cycle + 1;

  logic [24:0]                   scan_out;
  logic [LANES-1:0]              demap_valid = '0;
  logic [LANES-1:0]              demap_ready;
  logic [LANES*BEAT_BITS-1:0]    demap_llr = '0;
  logic [LANES-1:0]              demap_first = '0;
  logic [LANES-1:0]              demap_last = '0;
  logic [LANES*TAG_BITS-1:0]     demap_tag = '0;
  logic [LANES-1:0]              decoder_valid;
  logic [LANES-1:0]              decoder_ready = '1;
  logic [LANES*BEAT_BITS-1:0]    decoder_llr;
  logic [LANES-1:0]              decoder_first;
  logic [LANES-1:0]              decoder_last;
  logic [LANES*TAG_BITS-1:0]     decoder_tag;

  logic                 axi_arvalid;
  logic [3:0]           axi_arid;
  logic [ADDR_BITS-1:0] axi_araddr;
  logic [7:0]           axi_arlen;
  logic [2:0]           axi_arsize;
  logic [1:0]           axi_arburst;
  logic                 axi_rready;
  logic                 axi_awvalid;
  logic [3:0]           axi_awid;
  logic [ADDR_BITS-1:0] axi_awaddr;
  logic [7:0]           axi_awlen;
  logic [2:0]           axi_awsize;
  logic [1:0]           axi_awburst;
  logic                 axi_wvalid;
  logic [LINE_BITS-1:0] axi_wdata;
  logic [63:0]          axi_wstrb;
  logic                 axi_wlast;
  logic                 axi_bvalid = 1'b0;
  logic                 axi_bready;
  logic [3:0]           axi_bid = '0;

  logic        feedback_valid = 1'b0;
  logic        feedback_ready;
  logic [31:0] feedback_msg = '0;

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
    .scan_in('0),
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
    .axi_arready(1'b1),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(1'b0),
    .axi_rready(axi_rready),
    .axi_rid('0),
    .axi_rdata('0),
    .axi_rresp('0),
    .axi_rlast(1'b0),
    .axi_awvalid(axi_awvalid),
    .axi_awready(1'b1),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(1'b1),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(2'b00),
    .feedback_valid(feedback_valid),
    .feedback_ready(feedback_ready),
    .feedback_msg(feedback_msg),
    .ahb_hsel(1'b1),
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

  // write memory: every line answered in order of its write request
  logic [3:0] b_queue[$];
  int         lines_written[LANES];

  always @(posedge clk) begin
    if (!rst_n) begin
      b_queue.delete();
      axi_bvalid <= 1'b0;
    end else begin
      if (axi_arvalid) begin
        $display("ERROR %0d: unexpected read request", cycle);
        errors++;
      end
      if (axi_awvalid) begin
        b_queue.push_back(axi_awid);
        lines_written[axi_awid[1:0]]++;
      end
      if (b_queue.size() != 0) begin
        axi_bvalid <= 1'b1;
        axi_bid <= b_queue.pop_front();
      end else begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  // Stimulus from tasks changes one step after the clock edge, because the simulator applies a
  // nonblocking assignment from a resumed task too late for the clock-gate latches.
  task automatic ahb_transfer(input bit write, input logic [31:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    @(posedge hclk);
    #1;
    ahb_htrans = NONSEQ;
    ahb_haddr = addr;
    ahb_hwrite = write;
    @(posedge hclk);
    #1;
    ahb_htrans = IDLE;
    ahb_hwdata = wdata;
    do begin
      @(posedge hclk);
    end while (!ahb_hreadyout);
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic check_register(input logic [31:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                                input string name);
    logic [31:0] data;
    logic        error;
    ahb_transfer(1'b0, addr, '0, data, error);
    if (error || (data & mask) !== expected) begin
      $display("ERROR: %s reads %h (error %0d), expected %h", name, data, error, expected);
      errors++;
    end
  endtask

  task automatic send_message(input logic [31:0] message);
    @(posedge clk);
    #1;
    feedback_valid = 1'b1;
    feedback_msg = message;
    do begin
      @(posedge clk);
    end while (!feedback_ready);
    #1;
    feedback_valid = 1'b0;
  endtask

  // beats on every demapper lane, checked at the decoder of the same lane
  logic [SLOT_BITS-1:0] expected_beat[LANES][$];
  int                   sent_cycle[LANES][$];
  int                   latency_max = 0;
  int                   beats_seen = 0;

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (demap_valid[lane] && demap_ready[lane]) begin
        expected_beat[lane].push_back({demap_tag[TAG_BITS*lane +: TAG_BITS], demap_last[lane], demap_first[lane],
                                       demap_llr[BEAT_BITS*lane +: BEAT_BITS]});
        sent_cycle[lane].push_back(cycle);
      end
      if (decoder_valid[lane] && decoder_ready[lane]) begin
        logic [SLOT_BITS-1:0] beat;
        beat = {decoder_tag[TAG_BITS*lane +: TAG_BITS], decoder_last[lane], decoder_first[lane],
                decoder_llr[BEAT_BITS*lane +: BEAT_BITS]};
        if (expected_beat[lane].size() == 0 || expected_beat[lane][0] !== beat) begin
          $display("ERROR %0d: decoder lane %0d beat %h", cycle, lane, beat);
          errors++;
        end else begin
          int latency;
          void'(expected_beat[lane].pop_front());
          latency = cycle - sent_cycle[lane].pop_front();
          if (latency > latency_max) begin
            latency_max = latency;
          end
        end
        beats_seen++;
      end
    end
  end

  task automatic send_block(input int lane, input int beats, input logic [11:0] descriptor);
    for (int beat = 0; beat < beats; beat++) begin
      @(posedge clk);
      #1;
      demap_valid[lane] = 1'b1;
      demap_first[lane] = beat == 0;
      demap_last[lane] = beat == beats - 1;
      demap_tag[TAG_BITS*lane +: TAG_BITS] = {1'b1, descriptor};
      for (int llr = 0; llr < BEAT_LLRS; llr++) begin
        demap_llr[BEAT_BITS*lane + LLR_BITS*llr +: LLR_BITS] = LLR_BITS'(lane * 37 + beat * 5 + llr);
      end
      do begin
        @(posedge clk);
      end while (!demap_ready[lane]);
      #1;
      demap_valid[lane] = 1'b0;
    end
  endtask

  logic [31:0] data;
  logic        error;

  initial begin
    repeat (4) @(posedge hclk);
    #1 hresetn = 1'b1;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // initialising: ports closed, registers answer with an error
    repeat (20) @(posedge clk);
    ahb_transfer(1'b0, 32'h010, '0, data, error);
    if (!error) begin
      $display("ERROR: no error response while the tables initialise");
      errors++;
    end
    if (feedback_ready || demap_ready != 0) begin
      $display("ERROR: ready while the tables initialise: feedback %b demap %b", feedback_ready, demap_ready);
      errors++;
    end
    if (!axi_rready || !axi_bready) begin
      $display("ERROR: axi responses not taken out of reset");
      errors++;
    end
    do begin
      ahb_transfer(1'b0, 32'h010, '0, data, error);
    end while (error || !data[0]);
    $display("core ready after %0d cycles", cycle);
    check_register(32'h000, 32'hFFFF_FFFF, 32'h4853_4201, "ID");
    check_register(32'h010, 32'h1FFF_0003, 32'h1000_0003, "STATUS");
    check_register(32'h014, 32'h0000_1FFF, 32'h0, "RESERVED_PAGES");

    // feedback messages through the station to the page manager
    send_message(32'h7000_0001);
    send_message(32'h1000_0007);
    repeat (20) @(posedge clk);
    check_register(32'h01C, 32'hFFFF_FFFF, 32'h0001_0001, "MSG_ERRORS");

    // blocks on every lane, written back and counted
    ahb_transfer(1'b1, 32'h008, 32'h0000_0123, data, error);
    ahb_transfer(1'b1, 32'h004, 32'h0000_0061, data, error);
    repeat (10) @(posedge clk);
    fork
      send_block(0, 4, 12'd10);
      send_block(1, 6, 12'd11);
      send_block(2, 8, 12'd12);
      send_block(3, 2, 12'd13);
    join
    repeat (2000) @(posedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      check_register(32'h030 + 32'(4 * lane), 32'h0000_FFFF, 32'h1, "LANE_BLOCKS");
      if (expected_beat[lane].size() != 0) begin
        $display("ERROR: lane %0d beats not delivered", lane);
        errors++;
      end
      if (lines_written[lane] == 0) begin
        $display("ERROR: lane %0d wrote nothing", lane);
        errors++;
      end
    end
    check_register(32'h010, 32'h0000_0003, 32'h3, "STATUS idle");
    $display("%0d beats delivered, longest latency %0d cycles, lines %0d %0d %0d %0d", beats_seen, latency_max,
             lines_written[0], lines_written[1], lines_written[2], lines_written[3]);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #100_000_000;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
