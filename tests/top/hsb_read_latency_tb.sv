`timescale 1ps / 1ps

module hsb_read_latency_tb;

  import hsb_pkg::*;

  localparam int HALF_PERIOD = 339;
  localparam int LATENCY_BOUND = 6;
  localparam int ROUNDS = 3;
  localparam int SHORT_BEATS = 256;
  localparam int READ_DELAY = 6;
  localparam int SOLO_LANE = 3;
  localparam int SOLO_READ_DELAY = 1;
  localparam int WRITE_DELAY = 4;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  int   errors = 0;

  always #HALF_PERIOD clk = ~clk;
  initial begin
    #251;
    forever #1000 hclk = ~hclk;
  end

  // edges are counted from the time, so that observers on clk and on the gated clocks agree
  function automatic int clock_edge();
    return int'(($time - 64'(HALF_PERIOD)) / 64'(2 * HALF_PERIOD));
  endfunction

  logic [24:0]                   scan_out;
  logic [LANES-1:0]              demap_valid = '0;
  logic [LANES-1:0]              demap_ready;
  logic [LANES*BEAT_BITS-1:0]    demap_llr = '0;
  logic [LANES-1:0]              demap_first = '0;
  logic [LANES-1:0]              demap_last = '0;
  logic [LANES*TAG_BITS-1:0]     demap_tag = '0;
  logic [LANES-1:0]              decoder_valid;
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
  logic                 axi_rvalid = 1'b0;
  logic                 axi_rready;
  logic [3:0]           axi_rid = '0;
  logic [LINE_BITS-1:0] axi_rdata = '0;
  logic                 axi_rlast = 1'b0;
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
    .decoder_ready('1),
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
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(2'b00),
    .axi_rlast(axi_rlast),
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

  // memory
  typedef struct {
    int                   lane;
    logic [ADDR_BITS-1:0] addr;
    int                   beats;
    int                   due;
  } read_burst_t;

  typedef struct {
    int                   lane;
    int                   due;
  } write_response_t;

  logic [LINE_BITS-1:0] lines[logic [ADDR_BITS-7:0]];
  read_burst_t          read_queue[$];
  int                   read_delay = READ_DELAY;
  int                   beat_index;
  logic [3:0]           write_ids[$];
  logic [ADDR_BITS-1:0] write_addrs[$];
  logic [LINE_BITS-1:0] write_data[$];
  write_response_t      write_responses[$];

  // beats seen at the pins, waiting for their prefetch buffer write
  typedef struct {
    int                   pin_edge;
    logic [LINE_BITS-1:0] data;
  } pin_beat_t;

  // round 0 reads a short block whose lines all fit before the retransmission starts, round 1 a whole block
  // read while the unpacker takes lines from the same buffer, round 2 a whole block on one lane alone
  int        round = 0;
  pin_beat_t pending[LANES][$];
  int        data_beats[ROUNDS][LANES];
  int        header_beats[ROUNDS][LANES];
  int        worst[ROUNDS][LANES];
  int        over_bound[ROUNDS][LANES];
  int        latency_count[LANES][16];

  always @(posedge clk) begin
    int now;
    now = clock_edge();

    if (!rst_n) begin
      read_queue.delete();
      write_ids.delete();
      write_addrs.delete();
      write_data.delete();
      write_responses.delete();
      beat_index = 0;
      axi_rvalid <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      // read requests
      if (axi_arvalid) begin
        if (axi_arid > 4'd3 || axi_arsize != 3'd6 || axi_arburst != 2'b01 || axi_arlen > 8'd15) begin
          $display("ERROR edge %0d: read request id %0d size %0d burst %0d len %0d", now, axi_arid, axi_arsize,
                   axi_arburst, axi_arlen);
          errors++;
        end
        read_queue.push_back('{lane: int'(axi_arid[1:0]), addr: axi_araddr, beats: int'(axi_arlen) + 1,
                               due: now + read_delay});
      end

      // read data, one burst after another at full rate
      if (axi_rvalid && axi_rready) begin
        logic [ADDR_BITS-1:0] beat_addr;
        int lane;
        lane = read_queue[0].lane;
        beat_addr = read_queue[0].addr + ADDR_BITS'(64 * beat_index);
        if (axi_rid != 4'(lane) || axi_rdata !== lines[beat_addr[ADDR_BITS-1:6]]) begin
          $display("ERROR edge %0d: read beat at the pins differs from the memory", now);
          errors++;
        end
        if (beat_addr[9:6] == 4'd0) begin
          header_beats[round][lane]++;
        end else begin
          pending[lane].push_back('{pin_edge: now, data: axi_rdata});
          data_beats[round][lane]++;
        end
        beat_index++;
        if (beat_index == read_queue[0].beats) begin
          void'(read_queue.pop_front());
          beat_index = 0;
        end
      end

      if (read_queue.size() != 0 && read_queue[0].due <= now + 1) begin
        logic [ADDR_BITS-1:0] beat_addr;
        beat_addr = read_queue[0].addr + ADDR_BITS'(64 * beat_index);
        if (!lines.exists(beat_addr[ADDR_BITS-1:6])) begin
          $display("ERROR edge %0d: lane %0d reads line %h, which was never written", now, read_queue[0].lane,
                   beat_addr);
          errors++;
          lines[beat_addr[ADDR_BITS-1:6]] = '0;
        end
        axi_rvalid <= 1'b1;
        axi_rid <= 4'(read_queue[0].lane);
        axi_rdata <= lines[beat_addr[ADDR_BITS-1:6]];
        axi_rlast <= beat_index == read_queue[0].beats - 1;
      end else begin
        axi_rvalid <= 1'b0;
      end

      // writes, with address and data paired in order
      if (axi_awvalid) begin
        write_ids.push_back(axi_awid);
        write_addrs.push_back(axi_awaddr);
      end
      if (axi_wvalid) begin
        write_data.push_back(axi_wdata);
      end
      while (write_addrs.size() != 0 && write_data.size() != 0) begin
        logic [ADDR_BITS-1:0] addr;
        addr = write_addrs.pop_front();
        lines[addr[ADDR_BITS-1:6]] = write_data.pop_front();
        write_responses.push_back('{lane: int'(write_ids.pop_front()), due: now + WRITE_DELAY});
      end
      if (write_responses.size() != 0 && write_responses[0].due <= now) begin
        axi_bvalid <= 1'b1;
        axi_bid <= 4'(write_responses.pop_front().lane);
      end else begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  // prefetch buffer writes, taken at the macros themselves
  task automatic buffer_write(input int lane, input logic [LINE_BITS-1:0] data);
    int latency;
    if (pending[lane].size() == 0) begin
      $display("ERROR edge %0d: lane %0d writes its prefetch buffer with no data beat pending", clock_edge(), lane);
      errors++;
      return;
    end
    if (data !== pending[lane][0].data) begin
      $display("ERROR edge %0d: lane %0d prefetch buffer line differs from the next data beat", clock_edge(), lane);
      errors++;
    end

    // the capture edge at the pins and the write edge both count, so four register stages make 4 cycles
    latency = clock_edge() - pending[lane].pop_front().pin_edge + 1;
    latency_count[lane][latency < 15 ? latency : 15]++;
    if (latency > worst[round][lane]) begin
      worst[round][lane] = latency;
    end
    if (latency > LATENCY_BOUND) begin
      if (over_bound[round][lane] == 0) begin
        $display("lane %0d: data beat written %0d cycles after the pins at edge %0d", lane, latency, clock_edge());
      end
      over_bound[round][lane]++;
    end
  endtask

  `define HSB_PREFETCH_RAM(lane, k) dut.u_lane``lane``.g_prefetch[k].u_prefetch_ram.u_macro
  `define HSB_WATCH_PREFETCH(lane) \
    always @(posedge `HSB_PREFETCH_RAM(lane, 0).clk) begin \
      if (`HSB_PREFETCH_RAM(lane, 0).ce_in && `HSB_PREFETCH_RAM(lane, 0).we_in) begin \
        buffer_write(lane, {`HSB_PREFETCH_RAM(lane, 3).wd_in, `HSB_PREFETCH_RAM(lane, 2).wd_in, \
                            `HSB_PREFETCH_RAM(lane, 1).wd_in, `HSB_PREFETCH_RAM(lane, 0).wd_in}); \
      end \
    end

  `HSB_WATCH_PREFETCH(0)
  `HSB_WATCH_PREFETCH(1)
  `HSB_WATCH_PREFETCH(2)
  `HSB_WATCH_PREFETCH(3)

  `undef HSB_WATCH_PREFETCH
  `undef HSB_PREFETCH_RAM

  // decoder beats
  int delivered[LANES];
  int solo_beats = 0;
  int solo_first = -1;
  int solo_last = -1;

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (decoder_valid[lane]) begin
        delivered[lane]++;
      end
    end
    if (round == 2 && decoder_valid[SOLO_LANE]) begin
      if (solo_first < 0) begin
        solo_first = clock_edge();
      end
      solo_last = clock_edge();
      solo_beats++;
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

  function automatic logic [LLR_BITS-1:0] llr_value(input int lane, input int beat, input int llr, input int pass);
    logic [31:0] mix;
    mix = 32'(lane * 1_000_003 + beat * 7_919 + llr * 104_729 + pass * 15_485_863);
    mix = mix ^ (mix >> 13);
    mix = mix * 32'h5bd1_e995;
    mix = mix ^ (mix >> 15);
    return mix[LLR_BITS-1:0];
  endfunction

  // beats back to back, as fast as the lane takes them
  task automatic send_block(input int lane, input int beats, input int descriptor, input logic new_data,
                            input int pass);
    @(posedge clk);
    #1;
    demap_valid[lane] = 1'b1;
    for (int beat = 0; beat < beats; beat++) begin
      demap_first[lane] = beat == 0;
      demap_last[lane] = beat == beats - 1;
      demap_tag[TAG_BITS*lane +: TAG_BITS] = {new_data, DESC_BITS'(descriptor)};
      for (int llr = 0; llr < BEAT_LLRS; llr++) begin
        demap_llr[BEAT_BITS*lane + LLR_BITS*llr +: LLR_BITS] = llr_value(lane, beat, llr, pass);
      end
      do begin
        @(posedge clk);
      end while (!demap_ready[lane]);
      #1;
    end
    demap_valid[lane] = 1'b0;
  endtask

  // one driver process for each lane, because Verilator 5.046 could not compile several fork-join blocks in
  // one initial block
  int   block_requests = 0;
  int   block_beats;
  int   block_descriptor;
  logic block_new_data;
  int   block_pass;
  int   blocks_sent[LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_driver
    initial begin
      blocks_sent[lane] = 0;
      forever begin
        wait (block_requests > blocks_sent[lane]);
        send_block(lane, block_beats, block_descriptor + lane, block_new_data, block_pass);
        blocks_sent[lane]++;
      end
    end
  end

  task automatic send_blocks(input int beats, input int descriptor, input logic new_data, input int pass);
    block_beats = beats;
    block_descriptor = descriptor;
    block_new_data = new_data;
    block_pass = pass;
    block_requests++;
    for (int lane = 0; lane < LANES; lane++) begin
      wait (blocks_sent[lane] == block_requests);
    end
  endtask

  task automatic prepare(input int descriptor);
    for (int lane = 0; lane < LANES; lane++) begin
      send_message({MSG_PREPARE, 2'b00, 2'(lane), 12'd0, DESC_BITS'(descriptor + lane)});
    end
  endtask

  // every lane has read something and the port has been quiet for a while
  task automatic wait_reads_done();
    int quiet;
    quiet = 0;
    while (quiet < 200) begin
      bit done;
      @(posedge clk);
      done = read_queue.size() == 0 && !axi_rvalid && !axi_arvalid;
      for (int lane = 0; lane < LANES; lane++) begin
        done &= data_beats[round][lane] != 0 && pending[lane].size() == 0;
      end
      quiet = done ? quiet + 1 : 0;
    end
  endtask

  task automatic wait_lane_blocks(input int lane, input int count);
    logic [31:0] data;
    logic        error;
    do begin
      repeat (50) @(posedge clk);
      ahb_transfer(1'b0, 32'h030 + 32'(4 * lane), '0, data, error);
    end while (error || data[15:0] != 16'(count));
  endtask

  task automatic wait_blocks(input int count);
    logic [31:0] data;
    logic        error;
    for (int lane = 0; lane < LANES; lane++) begin
      wait_lane_blocks(lane, count);
    end
    do begin
      ahb_transfer(1'b0, 32'h010, '0, data, error);
    end while (error || !data[1]);
  endtask

  logic [31:0] data;
  logic        error;
  int          figure;

  initial begin
    repeat (4) @(posedge hclk);
    #1 hresetn = 1'b1;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    do begin
      repeat (20) @(posedge clk);
      ahb_transfer(1'b0, 32'h010, '0, data, error);
    end while (error || !data[0]);
    ahb_transfer(1'b1, 32'h008, 32'h0000_0123, data, error);
    ahb_transfer(1'b1, 32'h004, 32'h0000_0061, data, error);

    // first transmissions, stored in the memory
    send_blocks(SHORT_BEATS, 16, 1'b1, 0);
    send_blocks(MAX_BLOCK_BEATS, 20, 1'b1, 1);
    wait_blocks(2);
    $display("stored %0d lines at edge %0d", lines.size(), clock_edge());

    // short blocks, prefetched whole before the retransmission
    round = 0;
    prepare(16);
    wait_reads_done();
    send_blocks(SHORT_BEATS, 16, 1'b0, 2);
    wait_blocks(3);

    // whole blocks, retransmitted right behind the prepare
    round = 1;
    prepare(20);
    repeat (20) @(posedge clk);
    send_blocks(MAX_BLOCK_BEATS, 20, 1'b0, 3);
    wait_blocks(4);
    repeat (20) @(posedge clk);

    // one lane alone and the memory at its shortest delay, so that the lane's bursts follow each other as
    // closely as one outstanding burst allows while its unpacker reads at full rate
    round = 2;
    read_delay = SOLO_READ_DELAY;
    send_message({MSG_PREPARE, 2'b00, 2'(SOLO_LANE), 12'd0, DESC_BITS'(20 + SOLO_LANE)});
    repeat (20) @(posedge clk);
    send_block(SOLO_LANE, MAX_BLOCK_BEATS, 20 + SOLO_LANE, 1'b0, 4);
    wait_lane_blocks(SOLO_LANE, 5);
    repeat (20) @(posedge clk);
    $display("lane %0d alone: %0d beats delivered in %0d cycles", SOLO_LANE, solo_beats, solo_last - solo_first + 1);
    if (solo_beats != MAX_BLOCK_BEATS || real'(solo_beats) < 0.99 * real'(solo_last - solo_first + 1)) begin
      $display("ERROR: lane %0d alone did not deliver its block at full rate", SOLO_LANE);
      errors++;
    end

    figure = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      string histogram;
      histogram = "";
      for (int latency = 0; latency < 16; latency++) begin
        if (latency_count[lane][latency] != 0) begin
          histogram = {histogram, $sformatf(" %0d:%0d", latency, latency_count[lane][latency])};
        end
      end
      $display("lane %0d: worst latency %0d cycles ahead of the block, %0d during it, %0d alone; beats by latency%s",
               lane, worst[0][lane], worst[1][lane], worst[2][lane], histogram);
      for (int r = 0; r < ROUNDS; r++) begin
        $display("lane %0d round %0d: %0d data beats, %0d header beats, %0d over %0d cycles", lane, r,
                 data_beats[r][lane], header_beats[r][lane], over_bound[r][lane], LATENCY_BOUND);
        if (data_beats[r][lane] == 0 && (r != 2 || lane == SOLO_LANE)) begin
          $display("ERROR: no data beat observed in lane %0d round %0d", lane, r);
          errors++;
        end
        if (over_bound[r][lane] != 0) begin
          $display("ERROR: lane %0d round %0d worst read latency %0d cycles, bound %0d", lane, r, worst[r][lane],
                   LATENCY_BOUND);
          errors++;
        end
        if (worst[r][lane] > figure) begin
          figure = worst[r][lane];
        end
      end
      if (pending[lane].size() != 0) begin
        $display("ERROR: lane %0d has %0d data beats never written to its prefetch buffer", lane,
                 pending[lane].size());
        errors++;
      end
      if (delivered[lane] != 2 * (SHORT_BEATS + MAX_BLOCK_BEATS) + (lane == SOLO_LANE ? MAX_BLOCK_BEATS : 0)) begin
        $display("ERROR: lane %0d delivered %0d beats, expected %0d", lane, delivered[lane],
                 2 * (SHORT_BEATS + MAX_BLOCK_BEATS) + (lane == SOLO_LANE ? MAX_BLOCK_BEATS : 0));
        errors++;
      end
    end
    $display("FIGURE read_latency_cycles %0d", figure);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("read latency bench failed");
    end
    $finish;
  end

  initial begin
    #200_000_000;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $error("read latency bench watchdog");
    $finish;
  end

endmodule
