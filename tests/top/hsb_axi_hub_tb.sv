`timescale 1ps / 1ps

module hsb_axi_hub_tb;

  import hsb_pkg::*;

  localparam int MAX_READ_BEATS = 40;
  localparam int R_LATENCY = 2;

  typedef struct packed {
    logic [ADDR_BITS-1:0] addr;
    logic                 last;
  } read_beat_t;

  typedef struct packed {
    logic [ADDR_BITS-1:0] addr;
    logic [3:0]           len;
    logic [3:0]           beat;
    int                   due;
  } burst_t;

  typedef struct packed {
    logic [ADDR_BITS-1:0] addr;
    logic [LINE_BITS-1:0] data;
  } line_t;

  typedef struct packed {
    logic [ADDR_BITS-1:0] addr;
    int                   due;
  } response_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #339 clk = ~clk;

  // hub ports
  logic [LANES-1:0]                     lane_ar_valid = '0;
  logic [LANES-1:0]                     lane_ar_ready;
  logic [LANES-1:0][ADDR_BITS-1:0]      lane_ar_addr = '0;
  logic [LANES-1:0][3:0]                lane_ar_len = '0;
  logic [LANES-1:0]                     lane_r_valid;
  logic [LANES-1:0][LINE_BITS-1:0]      lane_r_data;
  logic [LANES-1:0]                     lane_r_last;
  logic [LANES-1:0]                     lane_r_error;
  logic [LANES-1:0]                     lane_w_valid = '0;
  logic [LANES-1:0]                     lane_w_ready;
  logic [LANES-1:0][ADDR_BITS-1:0]      lane_w_addr = '0;
  logic [LANES-1:0][HALF_LINE_BITS-1:0] lane_w_data = '0;
  logic [LANES-1:0]                     lane_w_last = '0;
  logic [LANES-1:0]                     lane_b_valid;
  logic [LANES-1:0]                     lane_b_error;

  logic                 axi_arvalid;
  logic                 axi_arready = 1'b0;
  logic [3:0]           axi_arid;
  logic [ADDR_BITS-1:0] axi_araddr;
  logic [7:0]           axi_arlen;
  logic [2:0]           axi_arsize;
  logic [1:0]           axi_arburst;
  logic                 axi_rvalid = 1'b0;
  logic                 axi_rready;
  logic [3:0]           axi_rid = '0;
  logic [LINE_BITS-1:0] axi_rdata = '0;
  logic [1:0]           axi_rresp = '0;
  logic                 axi_rlast = 1'b0;
  logic                 axi_awvalid;
  logic                 axi_awready = 1'b0;
  logic [3:0]           axi_awid;
  logic [ADDR_BITS-1:0] axi_awaddr;
  logic [7:0]           axi_awlen;
  logic [2:0]           axi_awsize;
  logic [1:0]           axi_awburst;
  logic                 axi_wvalid;
  logic                 axi_wready = 1'b0;
  logic [LINE_BITS-1:0] axi_wdata;
  logic [63:0]          axi_wstrb;
  logic                 axi_wlast;
  logic                 axi_bvalid = 1'b0;
  logic                 axi_bready;
  logic [3:0]           axi_bid = '0;
  logic [1:0]           axi_bresp = '0;

  hsb_axi_hub dut (
    .clk(clk),
    .rst_n(rst_n),
    .pin_rst_n(rst_n),
    .scan_en(1'b0),
    .lane_ar_valid(lane_ar_valid),
    .lane_ar_ready(lane_ar_ready),
    .lane_ar_addr(lane_ar_addr),
    .lane_ar_len(lane_ar_len),
    .lane_r_valid(lane_r_valid),
    .lane_r_data(lane_r_data),
    .lane_r_last(lane_r_last),
    .lane_r_error(lane_r_error),
    .lane_w_valid(lane_w_valid),
    .lane_w_ready(lane_w_ready),
    .lane_w_addr(lane_w_addr),
    .lane_w_data(lane_w_data),
    .lane_w_last(lane_w_last),
    .lane_b_valid(lane_b_valid),
    .lane_b_error(lane_b_error),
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
    .axi_bresp(axi_bresp)
  );

  // memory contents and error responses, both a function of the address
  function automatic logic [LINE_BITS-1:0] line_of(input logic [ADDR_BITS-1:0] addr);
    logic [LINE_BITS-1:0] line;
    for (int word = 0; word < LINE_BITS / 32; word++) begin
      line[32*word +: 32] = 32'(addr[39:6]) * 32'h9E37_79B1 + 32'(word) * 32'h85EB_CA6B + 32'(addr[39:32]);
    end
    return line;
  endfunction

  function automatic logic error_at(input logic [ADDR_BITS-1:0] addr);
    return (addr[39:6] % 29) == 7;
  endfunction

  // test controls
  int  read_rate = 30;
  int  write_rate = 30;
  int  ar_ready_rate = 70;
  int  aw_ready_rate = 70;
  int  w_ready_rate = 70;
  int  r_rate = 80;
  int  b_rate = 80;
  int  latency_max = 30;
  int  stray_rate = 3;
  bit  lanes_run = 1'b0;

  // lane models
  read_beat_t read_expect[LANES][$];
  logic [ADDR_BITS-1:0] write_expect_b[LANES][$];
  line_t      line_expect[LANES][$];
  int         reads_outstanding[LANES];
  logic [LINE_BITS-1:0] line_data[LANES];
  int         r_received = 0;
  int         b_received = 0;
  int         lines_sent = 0;

  function automatic logic [ADDR_BITS-1:0] read_address(input int lane, input int offset);
    logic [ADDR_BITS-1:0] addr;
    addr = {4'(lane + 1), 20'($urandom), 10'(offset * 64)};
    addr[5:0] = '0;
    return addr;
  endfunction

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        lane_ar_valid[lane] <= 1'b0;
        lane_w_valid[lane] <= 1'b0;
        read_expect[lane].delete();
        write_expect_b[lane].delete();
        line_expect[lane].delete();
        reads_outstanding[lane] = 0;
      end else begin
        // read requests
        if (lane_ar_valid[lane] && lane_ar_ready[lane]) begin
          for (int beat = 0; beat <= int'(lane_ar_len[lane]); beat++) begin
            read_expect[lane].push_back({lane_ar_addr[lane] + ADDR_BITS'(64 * beat), beat == int'(lane_ar_len[lane])});
          end
        end
        if (!lane_ar_valid[lane] || lane_ar_ready[lane]) begin
          int offset;
          int len;
          offset = $urandom_range(15);
          len = $urandom_range(15 - offset);
          if (lanes_run && $urandom_range(99) < read_rate && reads_outstanding[lane] + len + 1 <= MAX_READ_BEATS) begin
            lane_ar_valid[lane] <= 1'b1;
            lane_ar_addr[lane] <= read_address(lane, offset);
            lane_ar_len[lane] <= 4'(len);
            reads_outstanding[lane] += len + 1;
          end else begin
            lane_ar_valid[lane] <= 1'b0;
          end
        end

        // read data
        if (lane_r_valid[lane]) begin
          if (read_expect[lane].size() == 0) begin
            $display("ERROR %0d: lane %0d read beat with nothing outstanding", cycle, lane);
            errors++;
          end else begin
            read_beat_t beat;
            beat = read_expect[lane].pop_front();
            if (lane_r_data[lane] != line_of(beat.addr) || lane_r_last[lane] != beat.last
                || lane_r_error[lane] != error_at(beat.addr)) begin
              $display("ERROR %0d: lane %0d read beat %h wrong", cycle, lane, beat.addr);
              errors++;
            end
            reads_outstanding[lane]--;
          end
          r_received++;
        end

        // writes, low half then high half
        if (lane_w_valid[lane] && lane_w_ready[lane] && lane_w_last[lane]) begin
          write_expect_b[lane].push_back(lane_w_addr[lane]);
        end
        if (lane_w_valid[lane] && lane_w_ready[lane] && !lane_w_last[lane]) begin
          lane_w_last[lane] <= 1'b1;
          lane_w_data[lane] <= line_data[lane][LINE_BITS-1:HALF_LINE_BITS];
        end else if (!lane_w_valid[lane] || lane_w_ready[lane]) begin
          if (lanes_run && $urandom_range(99) < write_rate) begin
            logic [ADDR_BITS-1:0] addr;
            logic [LINE_BITS-1:0] data;
            addr = {4'(lane + 8), 30'($urandom), 6'b0};
            for (int word = 0; word < LINE_BITS / 32; word++) begin
              data[32*word +: 32] = $urandom;
            end
            line_data[lane] = data;
            line_expect[lane].push_back({addr, data});
            lane_w_valid[lane] <= 1'b1;
            lane_w_addr[lane] <= addr;
            lane_w_data[lane] <= data[HALF_LINE_BITS-1:0];
            lane_w_last[lane] <= 1'b0;
            lines_sent++;
          end else begin
            lane_w_valid[lane] <= 1'b0;
          end
        end

        // write responses
        if (lane_b_valid[lane]) begin
          if (write_expect_b[lane].size() == 0) begin
            $display("ERROR %0d: lane %0d write response with nothing outstanding", cycle, lane);
            errors++;
          end else begin
            logic [ADDR_BITS-1:0] addr;
            addr = write_expect_b[lane].pop_front();
            if (lane_b_error[lane] != error_at(addr)) begin
              $display("ERROR %0d: lane %0d write response error flag wrong", cycle, lane);
              errors++;
            end
          end
          b_received++;
        end
      end
    end
  end

  // memory model
  burst_t    read_pending[16][$];
  response_t write_pending[16][$];
  logic [3:0] aw_ids[$];
  logic [ADDR_BITS-1:0] aw_addrs[$];
  logic [LINE_BITS-1:0] w_lines[$];
  int        aw_total = 0;
  int        w_total = 0;
  int        lines_written = 0;
  int        stray_r = 0;
  int        stray_b = 0;
  bit        r_stray_q = 1'b0;
  bit        inject_stale = 1'b0;
  int        latency_expect[LANES][$];
  int        latency_min = 1000;
  int        latency_max_seen = 0;
  int        quick_reads = 0;
  int        quick_writes = 0;

  function automatic int pick_ready_id(input bit reads);
    int ids[$];
    for (int id = 0; id < 16; id++) begin
      if (reads && read_pending[id].size() != 0 && read_pending[id][0].due <= cycle) begin
        ids.push_back(id);
      end
      if (!reads && write_pending[id].size() != 0 && write_pending[id][0].due <= cycle) begin
        ids.push_back(id);
      end
    end
    if (ids.size() == 0) begin
      return -1;
    end
    return ids[$urandom_range(ids.size() - 1)];
  endfunction

  function automatic int pick_stray_id(input bit reads);
    int ids[$];
    for (int id = 0; id < 16; id++) begin
      if (reads && read_pending[id].size() == 0) begin
        ids.push_back(id);
      end
      if (!reads && write_pending[id].size() == 0 && !(id inside {aw_ids})) begin
        ids.push_back(id);
      end
    end
    return ids[$urandom_range(ids.size() - 1)];
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
      axi_bvalid <= 1'b0;
      for (int id = 0; id < 16; id++) begin
        read_pending[id].delete();
        write_pending[id].delete();
      end
      aw_ids.delete();
      aw_addrs.delete();
      w_lines.delete();
      aw_total = 0;
      w_total = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        latency_expect[lane].delete();
      end
    end else begin
      // read requests
      if (axi_arvalid && axi_arready) begin
        if (axi_arid >= LANES || axi_arsize != 3'd6 || axi_arburst != 2'b01 || axi_arlen > 15
            || axi_araddr[5:0] != 0 || int'(axi_araddr[9:6]) + int'(axi_arlen) > 15) begin
          $display("ERROR %0d: bad read request id %0d addr %h len %0d", cycle, axi_arid, axi_araddr, axi_arlen);
          errors++;
        end
        read_pending[axi_arid].push_back({axi_araddr, axi_arlen[3:0], 4'd0, cycle + $urandom_range(latency_max)});
      end

      // read data, any lane's burst in any order, beats interleaved
      if (axi_rvalid && axi_rready) begin
        if (!r_stray_q) begin
          burst_t burst;
          burst = read_pending[axi_rid][0];
          latency_expect[axi_rid].push_back(cycle);
          if (burst.beat == burst.len) begin
            void'(read_pending[axi_rid].pop_front());
          end else begin
            read_pending[axi_rid][0].beat = burst.beat + 1'b1;
          end
        end
      end
      if (!axi_rvalid || axi_rready) begin
        int id;
        id = pick_ready_id(1'b1);
        if ((inject_stale || $urandom_range(99) < stray_rate) && $urandom_range(1) == 1) begin
          id = inject_stale ? $urandom_range(LANES - 1) : pick_stray_id(1'b1);
          axi_rvalid <= 1'b1;
          axi_rid <= 4'(id);
          axi_rdata <= {16{$urandom}};
          axi_rlast <= 1'($urandom);
          axi_rresp <= 2'($urandom);
          r_stray_q <= 1'b1;
          stray_r++;
        end else if (id >= 0 && $urandom_range(99) < r_rate) begin
          burst_t burst;
          logic [ADDR_BITS-1:0] addr;
          burst = read_pending[id][0];
          addr = burst.addr + ADDR_BITS'(64 * int'(burst.beat));
          if (burst.beat == 0 && burst.due == cycle) begin
            quick_reads++;
          end
          axi_rvalid <= 1'b1;
          axi_rid <= 4'(id);
          axi_rdata <= line_of(addr);
          axi_rlast <= burst.beat == burst.len;
          axi_rresp <= error_at(addr) ? 2'b10 : 2'b00;
          r_stray_q <= 1'b0;
        end else begin
          axi_rvalid <= 1'b0;
          r_stray_q <= 1'b0;
        end
      end

      // aw and w of a line are offered together
      if (axi_awvalid != axi_wvalid && (axi_awvalid ? w_total != aw_total + 1 : aw_total != w_total + 1)) begin
        $display("ERROR %0d: aw and w not offered together", cycle);
        errors++;
      end
      if (axi_awvalid && axi_wvalid && aw_total != w_total) begin
        $display("ERROR %0d: aw and w offered for different lines", cycle);
        errors++;
      end
      if (axi_awvalid && axi_awready) begin
        if (axi_awid >= LANES || axi_awlen != 0 || axi_awsize != 3'd6 || axi_awburst != 2'b01
            || axi_awaddr[5:0] != 0) begin
          $display("ERROR %0d: bad write request", cycle);
          errors++;
        end
        aw_ids.push_back(axi_awid);
        aw_addrs.push_back(axi_awaddr);
        aw_total++;
      end
      if (axi_wvalid && axi_wready) begin
        if (axi_wstrb != '1 || !axi_wlast) begin
          $display("ERROR %0d: bad write data strobes or last", cycle);
          errors++;
        end
        w_lines.push_back(axi_wdata);
        w_total++;
      end
      while (aw_ids.size() != 0 && w_lines.size() != 0) begin
        logic [3:0] id;
        logic [ADDR_BITS-1:0] addr;
        logic [LINE_BITS-1:0] data;
        id = aw_ids.pop_front();
        addr = aw_addrs.pop_front();
        data = w_lines.pop_front();
        if (id >= LANES || line_expect[id].size() == 0) begin
          $display("ERROR %0d: write for lane %0d not sent by it", cycle, id);
          errors++;
        end else begin
          line_t line;
          line = line_expect[id].pop_front();
          if (line.addr != addr || line.data != data) begin
            $display("ERROR %0d: lane %0d line %h written as %h", cycle, id, line.addr, addr);
            errors++;
          end
        end
        write_pending[id].push_back({addr, cycle + $urandom_range(latency_max)});
        lines_written++;
      end

      // write responses
      if (!axi_bvalid || axi_bready) begin
        int id;
        id = pick_ready_id(1'b0);
        if ((inject_stale || $urandom_range(99) < stray_rate) && $urandom_range(1) == 1) begin
          id = inject_stale ? $urandom_range(LANES - 1) : pick_stray_id(1'b0);
          axi_bvalid <= 1'b1;
          axi_bid <= 4'(id);
          axi_bresp <= 2'($urandom);
          stray_b++;
        end else if (id >= 0 && $urandom_range(99) < b_rate) begin
          response_t response;
          response = write_pending[id].pop_front();
          if (response.due == cycle) begin
            quick_writes++;
          end
          axi_bvalid <= 1'b1;
          axi_bid <= 4'(id);
          axi_bresp <= error_at(response.addr) ? 2'b10 : 2'b00;
        end else begin
          axi_bvalid <= 1'b0;
        end
      end
    end
    axi_arready <= $urandom_range(99) < ar_ready_rate;
    axi_awready <= $urandom_range(99) < aw_ready_rate;
    axi_wready <= $urandom_range(99) < w_ready_rate;
  end

  // read latency from the pins to the lane port, in cycles
  always @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_r_valid[lane] && latency_expect[lane].size() != 0) begin
          int latency;
          latency = cycle - latency_expect[lane].pop_front();
          if (latency < latency_min) begin
            latency_min = latency;
          end
          if (latency > latency_max_seen) begin
            latency_max_seen = latency;
          end
          if (latency != R_LATENCY) begin
            $display("ERROR %0d: lane %0d read latency %0d cycles", cycle, lane, latency);
            errors++;
          end
        end
      end
    end
  end

  // payload held while a valid waits
  logic                 ar_wait_q = 1'b0;
  logic                 aw_wait_q = 1'b0;
  logic                 w_wait_q = 1'b0;
  logic [51:0]          ar_held_q;
  logic [43:0]          aw_held_q;
  logic [LINE_BITS-1:0] w_held_q;

  always @(posedge clk) begin
    if (rst_n) begin
      if (ar_wait_q && (!axi_arvalid || {axi_arid, axi_araddr, axi_arlen} != ar_held_q)) begin
        $display("ERROR %0d: read request changed before it was taken", cycle);
        errors++;
      end
      if (aw_wait_q && (!axi_awvalid || {axi_awid, axi_awaddr} != aw_held_q)) begin
        $display("ERROR %0d: write request changed before it was taken", cycle);
        errors++;
      end
      if (w_wait_q && (!axi_wvalid || axi_wdata != w_held_q)) begin
        $display("ERROR %0d: write data changed before it was taken", cycle);
        errors++;
      end
    end
    ar_wait_q <= rst_n && axi_arvalid && !axi_arready;
    aw_wait_q <= rst_n && axi_awvalid && !axi_awready;
    w_wait_q <= rst_n && axi_wvalid && !axi_wready;
    ar_held_q <= {axi_arid, axi_araddr, axi_arlen};
    aw_held_q <= {axi_awid, axi_awaddr};
    w_held_q <= axi_wdata;
  end

  task automatic drain();
    int wait_cycles;
    lanes_run = 1'b0;
    wait_cycles = 0;
    while (wait_cycles < 5000) begin
      int left;
      @(posedge clk);
      left = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        left += read_expect[lane].size() + write_expect_b[lane].size() + line_expect[lane].size();
      end
      if (left == 0 && lane_ar_valid == 0 && lane_w_valid == 0) begin
        break;
      end
      wait_cycles++;
    end
    if (wait_cycles == 5000) begin
      $display("ERROR: traffic did not drain");
      errors++;
    end
  endtask

  int start_cycle;
  int start_lines;
  int stray_r_seen;

  initial begin
    repeat (6) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // random traffic with reordering, interleaving and stray beats
    lanes_run = 1'b1;
    repeat (30000) @(posedge clk);
    drain();
    $display("random traffic: %0d read beats, %0d lines, %0d stray R and %0d stray B beats dropped",
             r_received, lines_written, stray_r, stray_b);

    // line throughput with the memory always ready
    read_rate = 0;
    write_rate = 100;
    ar_ready_rate = 100;
    aw_ready_rate = 100;
    w_ready_rate = 100;
    b_rate = 100;
    r_rate = 100;
    latency_max = 10;
    stray_rate = 0;
    lanes_run = 1'b1;
    repeat (200) @(posedge clk);
    start_cycle = cycle;
    start_lines = lines_written;
    repeat (4000) @(posedge clk);
    $display("write throughput: %0d lines in %0d cycles", lines_written - start_lines, cycle - start_cycle);
    if (lines_written - start_lines < (cycle - start_cycle) * 95 / 100) begin
      $display("ERROR: write throughput below 0.95 lines a cycle");
      errors++;
    end
    drain();

    // sparse traffic answered in the cycle after each request, so that a response meets a lane
    // that had nothing outstanding until that request
    read_rate = 3;
    write_rate = 3;
    latency_max = 0;
    stray_rate = 3;
    quick_reads = 0;
    quick_writes = 0;
    lanes_run = 1'b1;
    repeat (5000) @(posedge clk);
    drain();
    $display("sparse traffic: %0d reads and %0d writes answered at once", quick_reads, quick_writes);
    if (quick_reads < 200 || quick_writes < 200) begin
      $display("ERROR: too few responses in the cycle after their request");
      errors++;
    end

    // reset alone in mid-traffic, then stale beats, then traffic from the first cycle
    read_rate = 40;
    write_rate = 40;
    ar_ready_rate = 60;
    aw_ready_rate = 60;
    w_ready_rate = 60;
    b_rate = 80;
    r_rate = 80;
    latency_max = 30;
    stray_rate = 3;
    lanes_run = 1'b1;
    repeat (3000) @(posedge clk);
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    repeat (8) begin
      @(posedge clk);
      if (axi_rready || axi_bready || axi_arvalid || axi_awvalid || axi_wvalid) begin
        $display("ERROR %0d: hub active during reset", cycle);
        errors++;
      end
    end
    lanes_run = 1'b0;
    #1 rst_n = 1'b1;
    inject_stale = 1'b1;
    stray_r_seen = r_received;
    repeat (40) @(posedge clk);
    inject_stale = 1'b0;
    repeat (5) @(posedge clk);
    if (r_received != stray_r_seen) begin
      $display("ERROR: stale beats after reset reached a lane");
      errors++;
    end
    lanes_run = 1'b1;
    repeat (10000) @(posedge clk);
    drain();

    $display("totals: %0d read beats, %0d write responses, %0d lines written", r_received, b_received, lines_written);
    $display("R latency from the pins to the lane port: min %0d max %0d cycles", latency_min, latency_max_seen);
    if (r_received < 10000 || lines_written < 10000) begin
      $display("ERROR: too little traffic");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200_000_000;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
