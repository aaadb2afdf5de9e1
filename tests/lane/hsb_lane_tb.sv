`timescale 1ns / 1ps

module hsb_lane_tb;
  import hsb_pkg::*;

  localparam longint WATCHDOG_CYCLES = 400000;
  localparam int STALL_LIMIT = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;
  int errors = 0;
  real period_ns = 0.678;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = !clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ports
  logic [3:0]                slot_in_valid = '0;
  logic [3:0]                slot_in_ready;
  logic [4*SLOT_BITS-1:0]    slot_in_data = '0;
  logic [3:0]                slot_out_valid;
  logic [3:0]                slot_out_ready = '0;
  logic [4*SLOT_BITS-1:0]    slot_out_data;
  logic                      axi_ar_valid;
  logic                      axi_ar_ready = 1'b0;
  logic [ADDR_BITS-1:0]      axi_ar_addr;
  logic [3:0]                axi_ar_len;
  logic                      axi_r_valid = 1'b0;
  logic [LINE_BITS-1:0]      axi_r_data = '0;
  logic                      axi_r_last = 1'b0;
  logic                      axi_r_error = 1'b0;
  logic                      axi_w_valid;
  logic                      axi_w_ready = 1'b0;
  logic [ADDR_BITS-1:0]      axi_w_addr;
  logic [HALF_LINE_BITS-1:0] axi_w_data;
  logic                      axi_w_last;
  logic                      axi_b_valid = 1'b0;
  logic                      axi_b_error = 1'b0;
  logic                      pm_req_valid;
  logic                      pm_req_ready = 1'b0;
  logic [PM_OP_BITS-1:0]     pm_req_op;
  logic [PM_REQ_BITS-1:0]    pm_req_data;
  logic                      pm_rsp_valid = 1'b0;
  logic [PM_RSP_BITS-1:0]    pm_rsp_data = '0;
  logic                      pm_prep_valid = 1'b0;
  logic                      pm_prep_ready;
  logic [DESC_BITS-1:0]      pm_prep_desc = '0;
  logic                      pm_cancel_valid = 1'b0;
  logic [DESC_BITS-1:0]      pm_cancel_desc = '0;
  logic                      cfg_enable = 1'b0;
  logic [2:0]                cfg_width_max = 3'd6;
  logic [BASE_BITS-1:0]      cfg_base = 17'h0_1a2b;
  logic                      stat_block_done;
  logic                      stat_unstored;
  logic                      stat_axi_error;
  logic                      stat_idle;
  logic [3:0]                scan_out;

  hsb_lane dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out),
    .slot_in_valid   (slot_in_valid),
    .slot_in_ready   (slot_in_ready),
    .slot_in_data    (slot_in_data),
    .slot_out_valid  (slot_out_valid),
    .slot_out_ready  (slot_out_ready),
    .slot_out_data   (slot_out_data),
    .axi_ar_valid    (axi_ar_valid),
    .axi_ar_ready    (axi_ar_ready),
    .axi_ar_addr     (axi_ar_addr),
    .axi_ar_len      (axi_ar_len),
    .axi_r_valid     (axi_r_valid),
    .axi_r_data      (axi_r_data),
    .axi_r_last      (axi_r_last),
    .axi_r_error     (axi_r_error),
    .axi_w_valid     (axi_w_valid),
    .axi_w_ready     (axi_w_ready),
    .axi_w_addr      (axi_w_addr),
    .axi_w_data      (axi_w_data),
    .axi_w_last      (axi_w_last),
    .axi_b_valid     (axi_b_valid),
    .axi_b_error     (axi_b_error),
    .pm_req_valid    (pm_req_valid),
    .pm_req_ready    (pm_req_ready),
    .pm_req_op       (pm_req_op),
    .pm_req_data     (pm_req_data),
    .pm_rsp_valid    (pm_rsp_valid),
    .pm_rsp_data     (pm_rsp_data),
    .pm_prep_valid   (pm_prep_valid),
    .pm_prep_ready   (pm_prep_ready),
    .pm_prep_desc    (pm_prep_desc),
    .pm_cancel_valid (pm_cancel_valid),
    .pm_cancel_desc  (pm_cancel_desc),
    .cfg_enable      (cfg_enable),
    .cfg_width_max   (cfg_width_max),
    .cfg_base        (cfg_base),
    .stat_block_done (stat_block_done),
    .stat_unstored   (stat_unstored),
    .stat_axi_error  (stat_axi_error),
    .stat_idle       (stat_idle)
  );

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, what);
    end
  endfunction

  // every output comes from a register on the rising edge, so none may move between edges
  logic [4*SLOT_BITS+ADDR_BITS+4+ADDR_BITS+HALF_LINE_BITS+PM_OP_BITS+PM_REQ_BITS+20:0] outputs;
  logic [$bits(outputs)-1:0] outputs_settled;
  bit                        reset_seen = 1'b0;

  assign outputs = {slot_in_ready, slot_out_valid, slot_out_data, axi_ar_valid, axi_ar_addr, axi_ar_len,
                    axi_w_valid, axi_w_addr, axi_w_data, axi_w_last, pm_req_valid, pm_req_op, pm_req_data,
                    pm_prep_ready, stat_block_done, stat_unstored, stat_axi_error, stat_idle, scan_out};

  always @(posedge clk) begin
    if (!rst_n) reset_seen = 1'b1;
    #(period_ns / 4.0);
    outputs_settled = outputs;
    #(period_ns / 2.0);
    if (reset_seen && outputs !== outputs_settled) fail("an output changed away from the rising clock edge");
  end

  // stall settings, in percent of cycles that are ready or valid
  int in_rate = 100;
  int out_rate = 100;
  int pass_rate = 0;
  bit pass_enable = 1'b1;
  int ar_rate = 100;
  int r_rate = 100;
  int w_rate = 100;
  int pm_rate = 100;
  int pm_latency_min = 4;
  int pm_latency_max = 10;
  int r_latency_min = 20;
  int r_latency_max = 60;
  int b_latency_min = 10;
  int b_latency_max = 40;

  // random numbers of the bench's own, so that a seed gives the same run in every simulator
  int unsigned random_state = 32'h2545f491;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) * 32'h9e3779b9 + 32'h2545f491;
    $display("seed %0d", seed);
  end

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int high, int low);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(99, 0) < percent;
  endfunction

  // compression reference
  function automatic int llr_width(int x);
    int b;
    b = 1;
    if (x >= 0) begin
      while ((1 << (b - 1)) <= x) b++;
    end else begin
      while (-(1 << (b - 1)) > x) b++;
    end
    return b;
  endfunction

  logic [LINE_BITS-1:0]   ref_lines [$];
  logic [HEADER_BITS-1:0] ref_headers [$];
  byte                    ref_stored [];

  function automatic void compress(input byte llr [], input int width_max);
    int groups;
    int limit;
    int position;
    int total_bits;
    int line_count;
    int w [];
    int e [];
    int start [];
    int slot_count [];
    groups = llr.size() / 32;
    limit = width_max < 3 ? 3 : (width_max > 6 ? 6 : width_max);
    w = new[groups];
    e = new[groups];
    start = new[groups];
    ref_stored = new[llr.size()];
    position = 0;
    for (int g = 0; g < groups; g++) begin
      int big;
      big = 1;
      for (int i = 0; i < 32; i++) begin
        int b;
        b = llr_width(int'(llr[32 * g + i]));
        if (b > big) big = b;
      end
      w[g] = big < 3 ? 3 : (big > limit ? limit : big);
      e[g] = big > w[g] ? big - w[g] : 0;
      start[g] = position;
      position += 32 * w[g];
    end
    total_bits = position;
    line_count = (total_bits + LINE_BITS - 1) / LINE_BITS;
    ref_lines.delete();
    ref_headers.delete();
    for (int l = 0; l < line_count; l++) begin
      ref_lines.push_back('0);
      ref_headers.push_back('0);
    end
    slot_count = new[line_count];
    for (int g = 0; g < groups; g++) begin
      int l;
      logic [HEADER_BITS-1:0] entry;
      l = start[g] / LINE_BITS;
      entry = ref_headers[l];
      entry[3 + 5 * slot_count[l] +: 5] = 5'((w[g] - 3) | (e[g] << 2));
      slot_count[l]++;
      entry[2:0] = 3'(slot_count[l]);
      ref_headers[l] = entry;
      for (int i = 0; i < 32; i++) begin
        int x;
        int field;
        x = int'(llr[32 * g + i]);
        field = x >>> e[g];
        ref_stored[32 * g + i] = byte'(field << e[g]);
        for (int j = 0; j < w[g]; j++) begin
          int bit_index;
          logic [LINE_BITS-1:0] line;
          bit_index = start[g] + i * w[g] + j;
          line = ref_lines[bit_index / LINE_BITS];
          line[bit_index % LINE_BITS] = field[j];
          ref_lines[bit_index / LINE_BITS] = line;
        end
      end
    end
    begin
      logic [HEADER_BITS-1:0] entry;
      entry = ref_headers[line_count - 1];
      entry[33] = 1'b1;
      ref_headers[line_count - 1] = entry;
    end
  endfunction

  // page manager model
  logic [31:0] descriptor [4096];
  logic [15:0] link [4096];
  bit          busy [4096];
  bit          held [4096];
  bit          refuse_fresh [4096];
  int          page_state [4096];
  int          free_pages [$];
  int          reserved = 0;
  int          reserve_limit = 4096;
  bit          pm_pending = 1'b0;
  int          pm_countdown;
  logic [2:0]  pm_op_q;
  logic [47:0] pm_data_q;
  int          requests [8] = '{default: 0};
  int          refused = 0;
  int          prep_queue [$];
  int          prep_rate = 50;

  // ACKs as the page manager holds or serves them, and the one cancel that a case watches: the lane must
  // read none of its chain and ask for it no more after the cancel, and must release it with KEEP at most
  // CANCEL_RELEASE_CYCLES after the later of the cancel at its port, the last R beat and the last response
  // to a request of the lane (its share in the bound of the specification)
  localparam int CANCEL_RELEASE_CYCLES = 4;
  bit          ack_held [4096];
  int          dup_acks = 0;
  int          cancel_target = -1;
  int          cancel_after_prep = -1;
  longint      cancel_at = -1;
  longint      cancel_edge = 0;
  bit          cancel_block_sent = 1'b0;
  longint      last_r_edge = 0;
  longint      response_edge = 0;
  bit          release_bound = 1'b1;
  int          target_acquires = 0;
  bit          cancel_pages [int];
  int          cancel_releases = 0;
  int          release_worst = 0;

  initial begin
    for (int p = 0; p < 4096; p++) begin
      descriptor[p] = '0;
      link[p] = 16'(p + 1);
      busy[p] = 1'b0;
      held[p] = 1'b0;
      refuse_fresh[p] = 1'b0;
      ack_held[p] = 1'b0;
      page_state[p] = 0;
      free_pages.push_back(p);
    end
  end

  function automatic void free_chain(int d);
    int page;
    int count;
    int pages;
    page = int'(descriptor[d][11:0]);
    pages = int'(link[descriptor[d][23:12]][15:12]);
    count = 0;
    while (1) begin
      if (page_state[page] != 2) fail($sformatf("freeing page %0d that is not stored", page));
      page_state[page] = 0;
      free_pages.push_back(page);
      count++;
      if (page == int'(descriptor[d][23:12]) || count > 12) break;
      page = int'(link[page][11:0]);
    end
    if (count != pages) fail($sformatf("chain of %0d has %0d pages, tail link says %0d", d, count, pages));
  endfunction

  // an ACK frees the chain at once, or when the lane releases the descriptor
  function automatic void serve_ack(int d);
    if (descriptor[d][31:29] != DESC_EMPTY) begin
      free_chain(d);
    end else begin
      dup_acks++;
    end
    descriptor[d] = '0;
    if (d == cancel_target) cancel_pages.delete();
  endfunction

  function automatic void apply_ack(int d);
    if (busy[d]) begin
      ack_held[d] = 1'b1;
      held[d] = 1'b1;
    end else begin
      serve_ack(d);
    end
  endfunction

  function automatic logic [33:0] serve(logic [2:0] op, logic [47:0] data);
    int d;
    logic [33:0] rsp;
    d = int'(data[11:0]);
    rsp = '0;
    requests[op]++;
    case (op)
      PM_ACQUIRE: begin
        if (busy[d] || held[d] || (data[47] && refuse_fresh[d])) begin
          refused++;
        end else begin
          busy[d] = 1'b1;
          rsp[31:0] = descriptor[d];
          rsp[32] = 1'b1;
          if (data[47] && free_pages.size() - reserved >= 10 && reserved + 10 <= reserve_limit) begin
            reserved += 10;
            rsp[33] = 1'b1;
          end
        end
      end
      PM_RESERVE: begin
        if (free_pages.size() - reserved >= 10 && reserved + 10 <= reserve_limit) begin
          reserved += 10;
          rsp[33] = 1'b1;
        end
      end
      PM_ALLOC: begin
        int page;
        if (reserved <= 0) fail("ALLOC without a reservation");
        reserved--;
        page = free_pages.pop_front();
        if (page_state[page] != 0) fail($sformatf("allocating page %0d that is not free", page));
        page_state[page] = 1;
        rsp[11:0] = 12'(page);
      end
      PM_LINK_READ: begin
        if (page_state[d] != 2) fail($sformatf("LINK_READ of page %0d that holds no stored chain", d));
        rsp[15:0] = link[d];
      end
      PM_LINK_WRITE: begin
        if (page_state[d] != 1) fail($sformatf("LINK_WRITE on page %0d not being written", d));
        link[d] = {4'd0, data[23:12]};
      end
      PM_RELEASE: begin
        int pages;
        int head;
        int tail;
        pages = int'(data[44:41]);
        head = int'(data[23:12]);
        tail = int'(data[35:24]);
        if (!busy[d]) fail($sformatf("RELEASE of descriptor %0d that is not busy", d));
        if (pages > 10) fail("RELEASE with more than 10 pages");
        reserved -= 10 - pages;
        if (reserved < 0) fail("reservation count below zero");
        case (data[46:45])
          RELEASE_STORE: begin
            int page;
            int count;
            if (descriptor[d][31:29] != DESC_EMPTY) free_chain(d);
            page = head;
            count = 0;
            while (1) begin
              if (page_state[page] != 1) fail($sformatf("stored page %0d was not allocated", page));
              page_state[page] = 2;
              count++;
              if (page == tail || count > 12) break;
              page = int'(link[page][11:0]);
            end
            if (count != pages) fail($sformatf("RELEASE pages %0d, chain has %0d", pages, count));
            descriptor[d] = {DESC_STORED, data[40:36], data[35:24], data[23:12]};
            link[tail] = {4'(pages), 12'd0};
          end
          RELEASE_KEEP: begin
          end
          RELEASE_CLEAR: begin
            if (descriptor[d][31:29] != DESC_EMPTY) free_chain(d);
            descriptor[d] = '0;
          end
          default: fail("RELEASE with an unknown action");
        endcase
        busy[d] = 1'b0;
        if (ack_held[d]) begin
          ack_held[d] = 1'b0;
          held[d] = 1'b0;
          serve_ack(d);
        end
      end
      default: fail($sformatf("unknown page-manager op %0d", op));
    endcase
    return rsp;
  endfunction

  always @(posedge clk) begin
    pm_rsp_valid <= 1'b0;
    if (rst_n) begin
      if (pm_req_valid && pm_req_ready) begin
        if (pm_pending) fail("second page-manager request while one is outstanding");
        if (pm_req_op == PM_ACQUIRE && int'(pm_req_data[11:0]) == cancel_target) target_acquires++;
        if (cancel_edge > 0 && int'(pm_req_data[11:0]) == cancel_target) begin
          if (pm_req_op == PM_ACQUIRE && !cancel_block_sent && cycle > cancel_edge + 2) begin
            fail($sformatf("ACQUIRE of descriptor %0d %0d cycles after its cancel", cancel_target,
                           cycle - cancel_edge));
          end
          if (pm_req_op == PM_RELEASE && pm_req_data[46:45] == RELEASE_KEEP) begin
            longint since;
            since = cancel_edge;
            if (last_r_edge > since) since = last_r_edge;
            if (response_edge > since) since = response_edge;
            if (release_bound && cycle - since > release_worst) release_worst = int'(cycle - since);
            if (release_bound && cycle - since > CANCEL_RELEASE_CYCLES) begin
              fail($sformatf("RELEASE of cancelled descriptor %0d %0d cycles after the cancel, beats and responses",
                             cancel_target, cycle - since));
            end
            cancel_releases++;
          end
        end
        pm_pending = 1'b1;
        pm_op_q = pm_req_op;
        pm_data_q = pm_req_data;
        pm_countdown = random_range(pm_latency_max, pm_latency_min);
      end else if (pm_pending) begin
        if (pm_countdown == 0) begin
          pm_rsp_valid <= 1'b1;
          pm_rsp_data <= serve(pm_op_q, pm_data_q);
          pm_pending = 1'b0;
          response_edge = cycle + 1;
        end else begin
          pm_countdown--;
        end
      end
      pm_req_ready <= chance(pm_rate);

      // a cancel may be set a number of edges after the PREPARE of its descriptor reaches the lane; at 0 it
      // goes with the PREPARE's offer, which the lane takes at once when its capture is empty
      if (pm_prep_valid && pm_prep_ready) begin
        if (int'(pm_prep_desc) == cancel_target && cancel_after_prep >= 0) begin
          if (cancel_after_prep == 0 && cancel_at != cycle - 1) fail("PREPARE not taken with its cancel");
          if (cancel_after_prep > 0) cancel_at = cycle + cancel_after_prep - 1;
          cancel_after_prep = -1;
        end
        void'(prep_queue.pop_front());
      end
      if (!(pm_prep_valid && !pm_prep_ready)) begin
        if (prep_queue.size() > 0 && prep_queue[0] == cancel_target && cancel_after_prep == 0
            && (pm_prep_valid || !pm_prep_ready)) begin
          pm_prep_valid <= 1'b0;
        end else if (prep_queue.size() > 0 && chance(prep_rate)) begin
          pm_prep_valid <= 1'b1;
          pm_prep_desc <= 12'(prep_queue[0]);
          if (prep_queue[0] == cancel_target && cancel_after_prep == 0) cancel_at = cycle;
        end else begin
          pm_prep_valid <= 1'b0;
        end
      end

      // cancel from an ACK, which the page manager holds while the descriptor is busy
      if (cycle == cancel_at) begin
        int page;
        pm_cancel_valid <= 1'b1;
        pm_cancel_desc <= 12'(cancel_target);
        cancel_edge = cycle + 1;
        cancel_pages.delete();
        if (descriptor[cancel_target][31:29] != DESC_EMPTY) begin
          page = int'(descriptor[cancel_target][11:0]);
          for (int n = 0; n < 10; n++) begin
            cancel_pages[page] = 1'b1;
            if (page == int'(descriptor[cancel_target][23:12])) break;
            page = int'(link[page][11:0]);
          end
        end
        apply_ack(cancel_target);
      end else begin
        pm_cancel_valid <= 1'b0;
      end
    end else begin
      pm_prep_valid <= 1'b0;
      pm_cancel_valid <= 1'b0;
    end
  end

  // memory model
  logic [LINE_BITS-1:0] memory [longint];
  typedef struct {
    longint addr;
    int     beats;
    longint due;
  } burst_t;
  burst_t read_queue [$];
  int     read_beat = 0;
  int     read_outstanding = 0;
  int     read_outstanding_max = 0;
  longint write_due [$];
  bit     have_low = 1'b0;
  logic [HALF_LINE_BITS-1:0] low_half;
  logic [ADDR_BITS-1:0]      low_addr;
  int     lines_written = 0;
  int     beats_read = 0;
  int     r_full_rate = 0;
  int     pause_beat = -1;
  int     pause_cycles = 0;
  int     pause_left = 0;
  longint probe_r_edge = -1;
  longint probe_out_edge = -1;
  bit     probe = 1'b0;
  int     inject_errors = 0;

  function automatic int page_of(logic [ADDR_BITS-1:0] addr);
    return int'(addr[22:11]);
  endfunction

  always @(posedge clk) begin
    axi_r_valid <= 1'b0;
    axi_b_valid <= 1'b0;
    if (rst_n) begin
      if (axi_ar_valid && axi_ar_ready) begin
        burst_t burst;
        burst.addr = longint'(axi_ar_addr);
        burst.beats = int'(axi_ar_len) + 1;
        burst.due = cycle + longint'(random_range(r_latency_max, r_latency_min));
        if (axi_ar_addr[5:0] != 6'd0) fail("read address not line aligned");
        if (axi_ar_addr[39:23] != cfg_base) fail("read outside the page region");
        if ((axi_ar_addr[9:6] + axi_ar_len) > 5'd15) fail("read burst crosses 1 KiB");
        if (cancel_edge > 0 && cycle > cancel_edge + 2 && cancel_pages.exists(page_of(axi_ar_addr))) begin
          fail($sformatf("read of page %0d of cancelled descriptor %0d, %0d cycles after the cancel",
                         page_of(axi_ar_addr), cancel_target, cycle - cancel_edge));
        end
        if (page_state[page_of(axi_ar_addr)] != 2) begin
          fail($sformatf("read of page %0d that holds no stored chain", page_of(axi_ar_addr)));
        end
        read_outstanding += burst.beats;
        if (read_outstanding > 40) fail($sformatf("%0d read beats outstanding", read_outstanding));
        if (read_outstanding > read_outstanding_max) read_outstanding_max = read_outstanding;
        read_queue.push_back(burst);
      end
      axi_ar_ready <= chance(ar_rate);

      if (pause_left > 0) begin
        pause_left--;
      end else if (read_queue.size() > 0 && read_queue[0].due <= cycle && (chance(r_rate) || r_full_rate != 0)) begin
        longint line;
        if (probe && read_beat == pause_beat) begin
          pause_left = pause_cycles;
          pause_beat = -1;
        end
        if (probe && probe_r_edge < 0) probe_r_edge = cycle + 1;
        line = (read_queue[0].addr >> 6) + longint'(read_beat);
        if (!memory.exists(line)) begin
          fail($sformatf("read of unwritten line %0h", line << 6));
          axi_r_data <= '0;
        end else begin
          axi_r_data <= memory[line];
        end
        axi_r_valid <= 1'b1;
        last_r_edge = cycle + 1;
        axi_r_last <= read_beat == read_queue[0].beats - 1;
        axi_r_error <= 1'b0;
        if (inject_errors > 0) begin
          axi_r_error <= 1'b1;
          inject_errors--;
        end
        read_outstanding--;
        beats_read++;
        if (read_beat == read_queue[0].beats - 1) begin
          read_beat = 0;
          void'(read_queue.pop_front());
        end else begin
          read_beat++;
        end
      end

      if (axi_w_valid && axi_w_ready) begin
        if (!have_low) begin
          if (axi_w_last) fail("high half first");
          low_half = axi_w_data;
          low_addr = axi_w_addr;
          have_low = 1'b1;
        end else begin
          if (!axi_w_last) fail("low half twice");
          if (axi_w_addr != low_addr) fail("write address changed between halves");
          if (axi_w_addr[39:23] != cfg_base) fail("write outside the page region");
          if (page_state[page_of(axi_w_addr)] != 1) begin
            fail($sformatf("write to page %0d that is not allocated", page_of(axi_w_addr)));
          end
          memory[longint'(axi_w_addr >> 6)] = {axi_w_data, low_half};
          have_low = 1'b0;
          lines_written++;
          write_due.push_back(cycle + longint'(random_range(b_latency_max, b_latency_min)));
        end
      end
      axi_w_ready <= chance(w_rate);
      if (write_due.size() > 0 && write_due[0] <= cycle) begin
        axi_b_valid <= 1'b1;
        void'(write_due.pop_front());
      end
    end
  end

  // slot traffic
  typedef struct {
    logic [BEAT_BITS-1:0] llr;
    logic                 first;
    logic                 last;
    logic [TAG_BITS-1:0]  tag;
  } beat_t;

  function automatic logic [SLOT_BITS-1:0] pack(beat_t b);
    return {b.tag, b.last, b.first, b.llr};
  endfunction

  beat_t  own_queue [$];
  beat_t  expect_queue [4][$];
  longint send_time [$];
  int     own_sent = 0;
  int     own_received = 0;
  int     pass_sent [4] = '{default: 0};
  int     pass_extra [4] = '{default: 0};
  longint first_accept = -1;
  longint hold_until = 0;
  longint last_delivery = 0;
  int     latency_max = 0;
  int     latency_min = 1000;
  bit     measure_latency = 1'b0;
  bit     out_block = 1'b0;
  longint last_progress = 0;

  // the stations stop two cycles after enable falls at the port, since the lane registers it first
  logic enable_seen = 1'b0;
  int   disabled_cycles = 0;

  always @(posedge clk) begin
    enable_seen <= cfg_enable;
  end

  always @(posedge clk) begin
    if (rst_n && disabled_cycles >= 1) begin
      if ((slot_in_valid & slot_in_ready) != 4'd0) fail("slot beat taken in while the lane is disabled");
      if ((slot_out_valid & slot_out_ready) != 4'd0) fail("slot beat sent out while the lane is disabled");
    end
    disabled_cycles = enable_seen ? 0 : disabled_cycles + 1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (slot_in_valid[0] && slot_in_ready[0]) begin
        void'(own_queue.pop_front());
        send_time.push_back(cycle);
        own_sent++;
        if (first_accept < 0) first_accept = cycle;
      end
      if (!(slot_in_valid[0] && !slot_in_ready[0])) begin
        if (own_queue.size() > 0 && chance(in_rate) && cycle >= hold_until) begin
          slot_in_valid[0] <= 1'b1;
          slot_in_data[SLOT_BITS-1:0] <= pack(own_queue[0]);
        end else begin
          slot_in_valid[0] <= 1'b0;
        end
      end

      for (int s = 1; s < 4; s++) begin
        if (slot_in_valid[s] && slot_in_ready[s]) begin
          beat_t b;
          b.llr = slot_in_data[SLOT_BITS*s +: BEAT_BITS];
          b.first = slot_in_data[SLOT_BITS*s + BEAT_BITS];
          b.last = slot_in_data[SLOT_BITS*s + BEAT_BITS + 1];
          b.tag = slot_in_data[SLOT_BITS*s + BEAT_BITS + 2 +: TAG_BITS];
          expect_queue[s-1].push_back(b);
          pass_sent[s]++;
        end
        if (!(slot_in_valid[s] && !slot_in_ready[s])) begin
          if ((pass_enable && chance(pass_rate)) || pass_extra[s] > 0) begin
            slot_in_valid[s] <= 1'b1;
            slot_in_data[SLOT_BITS*s +: SLOT_BITS] <= {random_word(), random_word(), random_word(), random_word(),
                                                       random_word()};
            if (pass_extra[s] > 0) pass_extra[s]--;
          end else begin
            slot_in_valid[s] <= 1'b0;
          end
        end
      end

      for (int s = 0; s < 4; s++) begin
        if (slot_out_valid[s] && slot_out_ready[s]) begin
          beat_t want;
          logic [SLOT_BITS-1:0] got;
          got = slot_out_data[SLOT_BITS*s +: SLOT_BITS];
          if (expect_queue[s].size() == 0) begin
            fail($sformatf("unexpected beat on east slot %0d", s));
          end else begin
            want = expect_queue[s].pop_front();
            if (got != pack(want)) begin
              fail($sformatf("east slot %0d beat %0d: got %h want %h", s, own_received, got, pack(want)));
            end
          end
          if (s == 3) begin
            longint sent;
            int latency;
            // an ACK sent after the last beat must find the descriptor busy
            if (got[BEAT_BITS]) out_block = 1'b1;
            if (got[BEAT_BITS] && probe && probe_out_edge < 0) probe_out_edge = cycle;
            if (got[BEAT_BITS+1] && out_block && got[SLOT_BITS-1] && !busy[int'(got[BEAT_BITS+2 +: DESC_BITS])]) begin
              fail($sformatf("descriptor %0d not busy when its new-data block left", got[BEAT_BITS+2 +: DESC_BITS]));
            end
            if (got[BEAT_BITS+1]) out_block = 1'b0;
            sent = send_time.pop_front();
            latency = int'(cycle - sent);
            if (measure_latency) begin
              if (latency != 3) begin
                $display("beat %0d (first %0d last %0d tag %h) took %0d cycles", own_received,
                         got[BEAT_BITS], got[BEAT_BITS+1], got[SLOT_BITS-1 -: TAG_BITS], latency);
              end
              if (latency > latency_max) latency_max = latency;
              if (latency < latency_min) latency_min = latency;
            end
            own_received++;
            last_delivery = cycle;
            last_progress = cycle;
          end
        end
        slot_out_ready[s] <= chance(out_rate);
      end
    end else begin
      slot_in_valid <= '0;
    end
  end


  // blocks
  byte model [4096][];
  int  blocks_done = 0;
  int  unstored_count = 0;
  int  axi_errors = 0;
  int  check_desc [$];
  logic [LINE_BITS-1:0]   expect_lines [4096][$];
  logic [HEADER_BITS-1:0] expect_headers [4096][$];

  always @(posedge clk) begin
    if (rst_n) begin
      if (stat_block_done) blocks_done++;
      if (stat_unstored) unstored_count++;
      if (stat_axi_error) axi_errors++;
    end
  end

  function automatic int saturate(int x);
    return x > 127 ? 127 : (x < -128 ? -128 : x);
  endfunction

  function automatic byte random_llr(int range);
    return byte'(random_range(2 * range, 0) - range);
  endfunction

  bit wide_only = 1'b0;

  // outcome: 0 stored, 1 not stored (reservation refused)
  task automatic add_block(int d, bit fresh, int beats, int outcome);
    byte delivered [];
    beat_t b;
    int range;
    delivered = new[16 * beats];
    for (int k = 0; k < beats; k++) begin
      if (k % 2 == 0 && wide_only) begin
        range = 128;
      end else if (k % 2 == 0) begin
        case (random_range(7, 0))
          0: range = 0;
          1: range = 2;
          2: range = 5;
          3: range = 12;
          4: range = 30;
          5: range = 60;
          6: range = 100;
          default: range = 128;
        endcase
      end
      b.llr = '0;
      for (int i = 0; i < 16; i++) begin
        int stored;
        int fresh_llr;
        fresh_llr = int'(random_llr(range));
        stored = 0;
        if (!fresh && 16 * k + i < model[d].size()) stored = int'(model[d][16 * k + i]);
        b.llr[8*i +: 8] = 8'(fresh_llr);
        delivered[16 * k + i] = byte'(saturate(fresh_llr + stored));
      end
      b.first = k == 0;
      b.last = k == beats - 1;
      b.tag = {fresh, 12'(d)};
      own_queue.push_back(b);
      for (int i = 0; i < 16; i++) b.llr[8*i +: 8] = delivered[16 * k + i];
      expect_queue[3].push_back(b);
    end
    if (outcome == 0) begin
      compress(delivered, int'(cfg_width_max));
      model[d] = ref_stored;
      expect_lines[d] = ref_lines;
      expect_headers[d] = ref_headers;
      check_desc.push_back(d);
    end else if (fresh) begin
      model[d] = new[0];
      expect_lines[d].delete();
    end
  endtask

  task automatic add_stray(int beats);
    beat_t b;
    for (int k = 0; k < beats; k++) begin
      for (int i = 0; i < 16; i++) b.llr[8*i +: 8] = 8'(random_word());
      b.first = 1'b0;
      b.last = k == beats - 1;
      b.tag = 13'(random_word());
      own_queue.push_back(b);
      expect_queue[3].push_back(b);
    end
  endtask

  // chain check against the reference lines
  task automatic check_chain(int d);
    int lines_total;
    int units;
    int data_lines;
    int pages;
    int tail_lines;
    int page;
    int chain [$];
    data_lines = expect_lines[d].size();
    if (data_lines == 0) begin
      if (descriptor[d][31:29] != DESC_EMPTY) fail($sformatf("descriptor %0d should be empty", d));
      return;
    end
    units = (data_lines + 14) / 15;
    lines_total = data_lines + units;
    pages = (lines_total + 31) / 32;
    tail_lines = lines_total - 32 * (pages - 1);
    if (descriptor[d][31:29] != DESC_STORED) begin
      fail($sformatf("descriptor %0d not stored", d));
      return;
    end
    if (int'(descriptor[d][28:24]) != tail_lines - 1) begin
      fail($sformatf("descriptor %0d tail lines %0d, want %0d", d, descriptor[d][28:24], tail_lines - 1));
    end
    page = int'(descriptor[d][11:0]);
    for (int p = 0; p < pages; p++) begin
      chain.push_back(page);
      if (p < pages - 1) begin
        if (page == int'(descriptor[d][23:12])) begin
          fail($sformatf("descriptor %0d chain ends early", d));
          return;
        end
        page = int'(link[page][11:0]);
      end
    end
    if (page != int'(descriptor[d][23:12])) fail($sformatf("descriptor %0d tail mismatch", d));
    if (int'(link[page][15:12]) != pages) fail($sformatf("descriptor %0d tail link page count", d));
    for (int n = 0; n < lines_total; n++) begin
      longint line;
      logic [LINE_BITS-1:0] want;
      int u;
      int j;
      line = (longint'(cfg_base) << 17) | (longint'(chain[n / 32]) << 5) | longint'(n % 32);
      u = n / 16;
      j = n % 16;
      if (j == 0) begin
        want = '0;
        for (int k = 0; k < 15 && 15 * u + k < data_lines; k++) begin
          want[34*k +: 34] = expect_headers[d][15 * u + k];
        end
      end else begin
        if (15 * u + j - 1 >= data_lines) fail("line count mismatch in check");
        want = expect_lines[d][15 * u + j - 1];
      end
      if (!memory.exists(line)) begin
        fail($sformatf("descriptor %0d line %0d never written", d, n));
      end else if (memory[line] != want) begin
        fail($sformatf("descriptor %0d line %0d differs", d, n));
      end
    end
  endtask

  task automatic check_pages();
    int stored;
    int free_count;
    int owner [4096];
    stored = 0;
    for (int p = 0; p < 4096; p++) owner[p] = 0;
    foreach (free_pages[i]) begin
      owner[free_pages[i]]++;
    end
    for (int d = 0; d < 4096; d++) begin
      if (descriptor[d][31:29] != DESC_EMPTY) begin
        int page;
        int count;
        page = int'(descriptor[d][11:0]);
        count = 0;
        while (1) begin
          owner[page]++;
          count++;
          if (page == int'(descriptor[d][23:12]) || count > 12) break;
          page = int'(link[page][11:0]);
        end
        stored += count;
      end
    end
    for (int p = 0; p < 4096; p++) begin
      if (owner[p] != 1) fail($sformatf("page %0d owned %0d times", p, owner[p]));
    end
    if (reserved != 0) fail($sformatf("%0d pages still reserved", reserved));
    free_count = free_pages.size();
    $display("pages: %0d free, %0d in chains", free_count, stored);
  endtask

  task automatic wait_quiet(string phase);
    longint start;
    start = cycle;
    last_progress = cycle;
    while (own_queue.size() > 0 || expect_queue[3].size() > 0 || !stat_idle || pm_pending
           || read_queue.size() > 0 || write_due.size() > 0 || prep_queue.size() > 0) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("%s: no progress for %0d cycles (%0d beats left, idle %0d, page manager %0d, %0d %s)",
                       phase, STALL_LIMIT, expect_queue[3].size(), stat_idle, pm_pending,
                       read_queue.size() + write_due.size() + prep_queue.size(),
                       "reads, writes and prepares outstanding"));
        break;
      end
    end
    pass_enable = 1'b0;
    repeat (40) @(posedge clk);
    for (int s = 0; s < 3; s++) begin
      if (expect_queue[s].size() != 0) fail($sformatf("%s: east slot %0d lost beats", phase, s));
    end
    pass_enable = 1'b1;
    while (check_desc.size() > 0) check_chain(check_desc.pop_front());
    check_pages();
    $display("%s: done at cycle %0d (%0d cycles), blocks released %0d, errors %0d", phase, cycle,
             cycle - start, blocks_done, errors);
  endtask

  task automatic set_stalls(int rate);
    in_rate = rate;
    out_rate = rate;
    pass_rate = 100 - rate / 2;
    ar_rate = rate;
    r_rate = rate;
    w_rate = rate;
    pm_rate = rate;
  endtask

  // random rounds of prepared and unprepared blocks, so that the prepared queue wraps with entries taken,
  // cancelled before and after their acquisition, with and without stored lines
  localparam int POOL_FIRST = 100;
  localparam int POOL_SIZE = 12;

  task automatic soak_round(int round);
    int prepared [$];
    int blocks [$];
    int d;
    int count;
    int cancelled;
    cfg_width_max <= 3'(random_range(7, 2));
    count = random_range(4, 0);
    while (prepared.size() < count) begin
      d = POOL_FIRST + random_range(POOL_SIZE - 1, 0);
      if (!(d inside {prepared})) prepared.push_back(d);
    end
    // one prepared descriptor may be ACKed instead of sent, at a random time after its PREPARE
    cancelled = -1;
    if (prepared.size() > 0 && chance(30)) begin
      cancelled = prepared[random_range(prepared.size() - 1, 0)];
      arm_cancel(cancelled, random_range(300, 0));
    end
    foreach (prepared[i]) prep_queue.push_back(prepared[i]);
    last_progress = cycle;
    while (prep_queue.size() > 0 && cycle - last_progress <= STALL_LIMIT) @(posedge clk);
    if (prep_queue.size() > 0) fail($sformatf("random round %0d: prepared descriptors not taken", round));
    repeat (random_range(300, 0)) @(posedge clk);

    // the prepared blocks in order or shuffled, with unprepared ones among them
    blocks = prepared;
    if (cancelled >= 0) begin
      blocks = blocks.find(x) with (x != cancelled);
      model[cancelled] = new[0];
      expect_lines[cancelled].delete();
    end
    if (chance(60)) blocks.shuffle();
    count = random_range(2, 0);
    while (count > 0) begin
      d = POOL_FIRST + random_range(POOL_SIZE - 1, 0);
      if (!(d inside {blocks}) && !(-d inside {blocks}) && d != cancelled) begin
        blocks.insert(random_range(blocks.size(), 0), -d);
        count--;
      end
    end
    foreach (blocks[i]) begin
      int beats;
      beats = chance(80) ? 2 * random_range(32, 1) : 2 * random_range(200, 33);
      if (blocks[i] > 0) begin
        add_block(blocks[i], 1'b0, beats, 0);
      end else begin
        add_block(-blocks[i], chance(50), beats, 0);
      end
      if (chance(20)) add_stray(random_range(3, 1));
    end
    if (cancelled >= 0) begin
      wait_cancel($sformatf("random round %0d", round));
    end

    // the next round may prepare a descriptor whose block is still being written back
    if (round % 4 == 3) begin
      wait_quiet($sformatf("random round %0d", round));
    end else begin
      last_progress = cycle;
      while ((own_queue.size() > 0 || expect_queue[3].size() > 0) && cycle - last_progress <= STALL_LIMIT) begin
        @(posedge clk);
      end
      if (expect_queue[3].size() > 0) fail($sformatf("random round %0d: no progress", round));
    end
    end_cancel();
  endtask

  // in traffic, the reset stands for a reset of the whole core, so the models start again too
  task automatic reset_lane(bit in_traffic);
    rst_n <= 1'b0;
    repeat (2) @(posedge clk);
    if (in_traffic) reset_models();
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    if (!stat_idle) fail("lane not idle after a reset");
  endtask

  task automatic reset_models();
    own_queue.delete();
    for (int s = 0; s < 4; s++) expect_queue[s].delete();
    send_time.delete();
    out_block = 1'b0;
    pm_pending = 1'b0;
    prep_queue.delete();
    free_pages.delete();
    for (int p = 0; p < 4096; p++) begin
      descriptor[p] = '0;
      link[p] = 16'(p + 1);
      busy[p] = 1'b0;
      held[p] = 1'b0;
      refuse_fresh[p] = 1'b0;
      ack_held[p] = 1'b0;
      page_state[p] = 0;
      free_pages.push_back(p);
      model[p] = new[0];
      expect_lines[p].delete();
      expect_headers[p].delete();
    end
    reserved = 0;
    check_desc.delete();
    read_queue.delete();
    read_beat = 0;
    read_outstanding = 0;
    write_due.delete();
    have_low = 1'b0;
    memory.delete();
  endtask

  // watchdog
  initial begin
    while (cycle < WATCHDOG_CYCLES) @(posedge clk);
    $display("watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $fatal(1, "lane bench watchdog");
  end

  // one cancel watched at a time
  task automatic arm_cancel(int d, int after_prepare);
    cancel_target = d;
    cancel_after_prep = after_prepare;
    cancel_at = -1;
    cancel_edge = 0;
    cancel_block_sent = 1'b0;
    target_acquires = 0;
  endtask

  task automatic wait_cancel(string phase);
    longint start;
    start = cycle;
    while (cancel_edge == 0 || cycle <= cancel_edge) begin
      @(posedge clk);
      if (cycle - start > STALL_LIMIT) begin
        fail($sformatf("%s: cancel never sent", phase));
        break;
      end
    end
  endtask

  task automatic end_cancel();
    cancel_target = -1;
    cancel_after_prep = -1;
    cancel_at = -1;
    cancel_edge = 0;
  endtask

  task automatic expect_acked(string phase, int d);
    if (descriptor[d][31:29] != DESC_EMPTY) fail($sformatf("%s: chain of %0d not freed by its ACK", phase, d));
    if (busy[d] || ack_held[d]) fail($sformatf("%s: descriptor %0d still busy", phase, d));
  endtask

  // an ACK for a prepared descriptor at an offset after its PREPARE reaches the lane: dropped with the
  // PREPARE, before the ACQUIRE, with it outstanding, refused or granted, during the walk with a burst in
  // flight or between bursts, and with every line in; the block prepared behind it runs as if the
  // descriptor had never been prepared. With refuse the page manager refuses the prefetcher's ACQUIRE until
  // after the cancel, and with behind another prepared block heads the queue.
  task automatic cancel_after_prepare(int offset, bit refuse, bit behind);
    int d;
    int e;
    int a;
    int releases;
    string phase;
    d = 71;
    e = 73;
    a = 77;
    phase = $sformatf("cancel %0d cycles after the PREPARE%s%s", offset, refuse ? ", ACQUIRE refused" : "",
                      behind ? ", behind another" : "");
    add_block(d, 1'b1, 600, 0);
    add_block(e, 1'b1, 200, 0);
    if (behind) add_block(a, 1'b1, 800, 0);
    wait_quiet({phase, ": chains stored"});
    held[d] = refuse;
    releases = cancel_releases;
    if (behind) prep_queue.push_back(a);
    arm_cancel(d, offset);
    prep_queue.push_back(d);
    prep_queue.push_back(e);
    wait_cancel(phase);
    while (prep_queue.size() > 0) @(posedge clk);
    repeat (10) @(posedge clk);
    if (refuse) begin
      repeat (40) @(posedge clk);
      held[d] = 1'b0;
    end
    model[d] = new[0];
    if (behind) add_block(a, 1'b0, 800, 0);
    add_block(e, 1'b0, 200, 0);
    wait_quiet(phase);
    expect_acked(phase, d);
    if (offset <= 1 && target_acquires != 0) fail($sformatf("%s: %0d ACQUIREs", phase, target_acquires));
    if (refuse && cancel_releases != releases) fail($sformatf("%s: released without its ACQUIRE", phase));
    end_cancel();
  endtask

  // an ACK meeting the first beat of the prepared block, offset being the cycles from the first beat to
  // the cycle in which the lane has the cancel in its port register. The block wins if lane control takes
  // the first beat in that cycle or before, and the ACK then waits for the block's release and frees the
  // chain that it stores; a cancel a cycle earlier keeps the beat back, and the block runs as an unprepared
  // retransmission of a chain that the ACK has freed. With fewer than 4 combine slices lane control takes
  // the beat in its last pass, so the block wins only from that cycle on.
  localparam int FIRST_BEAT_PASSES = (4 + COMBINE_SLICES - 1) / COMBINE_SLICES;

  task automatic cancel_first_beat(int offset);
    int d;
    string phase;
    d = 75;
    phase = $sformatf("cancel in the lane %0d cycles after the first beat", offset);
    add_block(d, 1'b1, 300, 0);
    wait_quiet({phase, ": chain stored"});
    arm_cancel(d, -1);
    prep_queue.push_back(d);
    repeat (800) @(posedge clk);
    hold_until = cycle + 20;
    cancel_at = hold_until + offset;
    if (offset < FIRST_BEAT_PASSES - 1) begin
      model[d] = new[0];
      cancel_block_sent = 1'b1;
    end
    add_block(d, 1'b0, 300, 0);
    if (offset >= FIRST_BEAT_PASSES - 1) begin
      expect_lines[d].delete();
      model[d] = new[0];
    end
    wait_cancel(phase);
    wait_quiet(phase);
    if (offset >= FIRST_BEAT_PASSES - 1) expect_acked(phase, d);
    end_cancel();
  endtask

  // a PREPARE waiting in the lane's port register while the queue is full is dropped by its cancel; a cancel
  // for a descriptor that the lane does not hold, or a second one, changes nothing
  task automatic cancel_waiting_prepare();
    int others [4];
    int d;
    int dups;
    others = '{81, 83, 85, 87};
    d = 89;
    foreach (others[i]) add_block(others[i], 1'b1, 100, 0);
    add_block(d, 1'b1, 100, 0);
    wait_quiet("cancel of a waiting PREPARE: chains stored");
    arm_cancel(d, 12);
    foreach (others[i]) prep_queue.push_back(others[i]);
    prep_queue.push_back(d);
    wait_cancel("cancel of a waiting PREPARE");
    model[d] = new[0];
    foreach (others[i]) add_block(others[i], 1'b0, 100, 0);
    wait_quiet("cancel of a waiting PREPARE");
    expect_acked("cancel of a waiting PREPARE", d);
    if (target_acquires != 0) fail("descriptor of a dropped PREPARE acquired");
    dups = dup_acks;
    arm_cancel(d, -1);
    cancel_at = cycle + 2;
    wait_cancel("second cancel");
    arm_cancel(99, -1);
    cancel_at = cycle + 2;
    wait_cancel("cancel of a descriptor never prepared");
    wait_quiet("duplicate cancels");
    if (dup_acks - dups != 2) fail($sformatf("%0d duplicate ACKs, want 2", dup_acks - dups));
    end_cancel();
  endtask

  task automatic cancel_cases();
    int offsets [$];
    set_stalls(100);
    pass_rate = 30;
    prep_rate = 100;
    cfg_width_max <= 3'd6;
    repeat (3) @(posedge clk);
    for (int offset = 0; offset < 24; offset++) offsets.push_back(offset);
    offsets = {offsets, 30, 45, 60, 80, 110, 150, 200, 260, 330, 420, 550, 800, 1500};
    foreach (offsets[i]) cancel_after_prepare(offsets[i], 1'b0, 1'b0);
    for (int offset = 2; offset < 80; offset += 7) cancel_after_prepare(offset, 1'b1, 1'b0);
    offsets = '{0, 1, 5, 20, 60, 200, 400, 900};
    foreach (offsets[i]) cancel_after_prepare(offsets[i], 1'b0, 1'b1);
    offsets = '{-3, -2, -1, 0, 1, 2, 6, 60};
    foreach (offsets[i]) cancel_first_beat(offsets[i]);
    cancel_waiting_prepare();
    for (int offset = 0; offset < 8; offset++) prepare_after_block(offset, 1'b0, 1'b0);
    prepare_after_block(0, 1'b1, 1'b0);
    prepare_after_block(0, 1'b0, 1'b1);
    retransmission_behind_head();
    $display("cancels: %0d releases of cancelled blocks, at most %0d cycles after the later of the cancel, %s %0d)",
             cancel_releases, release_worst, "the last R beat and the last response (bound", CANCEL_RELEASE_CYCLES);
    if (cancel_releases == 0) fail("no cancelled block was released");
    prep_rate = 50;
  endtask

  // a PREPARE that reaches the lane after its own block has started: offset cycles after the first beat
  // came in, while the page manager refuses the block's ACQUIRE (held), or from the port register behind a
  // full queue of other prepared blocks (behind); the block keeps the only acquisition of its descriptor and
  // leaves it free at its release
  task automatic prepare_after_block(int offset, bit held_back, bit behind);
    int d;
    int others [4];
    string phase;
    d = 31;
    others = '{37, 39, 43, 45};
    phase = $sformatf("PREPARE %0d cycles after its block%s%s", offset, held_back ? ", ACQUIRE refused" : "",
                      behind ? ", behind a full queue" : "");
    add_block(d, 1'b1, 200, 0);
    if (behind) foreach (others[i]) add_block(others[i], 1'b1, 40, 0);
    wait_quiet({phase, ": chains stored"});
    if (behind) begin
      foreach (others[i]) prep_queue.push_back(others[i]);
      repeat (300) @(posedge clk);
      prep_queue.push_back(d);
      repeat (20) @(posedge clk);
    end
    held[d] = held_back;
    arm_cancel(d, -1);
    add_block(d, 1'b0, 200, 0);
    while (own_sent == 0 || own_queue.size() == 200) @(posedge clk);
    repeat (offset) @(posedge clk);
    if (!behind) prep_queue.push_back(d);
    if (held_back) begin
      repeat (60) @(posedge clk);
      held[d] = 1'b0;
    end
    wait_quiet(phase);
    if (busy[d]) fail($sformatf("%s: descriptor %0d still busy", phase, d));
    if (!held_back && target_acquires != 1) fail($sformatf("%s: %0d ACQUIREs", phase, target_acquires));
    end_cancel();
  endtask

  // a retransmission whose descriptor is second in the prepared queue cancels the head alone, and the block
  // prepared behind it keeps its lines
  task automatic retransmission_behind_head();
    int order [3];
    order = '{47, 49, 59};
    foreach (order[i]) add_block(order[i], 1'b1, 100, 0);
    wait_quiet("chains for a retransmission behind the head");
    arm_cancel(order[2], -1);
    foreach (order[i]) begin
      prep_queue.push_back(order[i]);
      repeat (40) @(posedge clk);
    end
    repeat (800) @(posedge clk);
    add_block(order[1], 1'b0, 100, 0);
    add_block(order[2], 1'b0, 100, 0);
    wait_quiet("retransmission behind the head");
    if (target_acquires != 1) fail($sformatf("block prepared behind the retransmission: %0d ACQUIREs",
                                             target_acquires));
    end_cancel();
  endtask

  // a prepared block is released once its lines are written back and its walk has ended, while the blocks
  // prepared behind it still wait for their first beats; three PREPAREs a round move the block to every
  // entry of the prepared queue in turn
  localparam int RELEASE_WAIT_CYCLES = 3000;

  task automatic release_ahead_of_queue();
    int order [3];
    int first;
    longint start;
    order = '{61, 63, 65};
    foreach (order[i]) add_block(order[i], 1'b1, 64, 0);
    wait_quiet("chains for the queue rounds");
    for (int round = 0; round < 4; round++) begin
      first = order[round % 3];
      for (int i = 0; i < 3; i++) prep_queue.push_back(order[(round + i) % 3]);
      repeat (400) @(posedge clk);
      add_block(first, 1'b0, 64, 0);
      start = cycle;
      while (own_queue.size() > 0 || expect_queue[3].size() > 0 || busy[first]) begin
        @(posedge clk);
        if (cycle - start > RELEASE_WAIT_CYCLES) begin
          fail($sformatf("queue round %0d: descriptor %0d not released while the blocks prepared behind it wait",
                         round, first));
          break;
        end
      end
      for (int i = 1; i < 3; i++) add_block(order[(round + i) % 3], 1'b0, 64, 0);
      wait_quiet($sformatf("queue round %0d", round));
    end
  endtask

  // the first beat of a prepared block waits for the unpacker's lines, and the prefetch buffer's one port
  // serves the R beats first; a burst that runs one beat longer before a pause takes one more port cycle
  // and may hold the first beat back by one cycle at most, since a read that the buffer refuses stays asked
  localparam int SHORT_RESET_CANCELS [2] = '{30, 45};
  localparam int PAUSE_FIRST = 5;
  localparam int PAUSE_LAST = 12;

  task automatic start_after_pause();
    int delay [PAUSE_LAST+1];
    set_stalls(100);
    r_latency_min = 30;
    r_latency_max = 30;
    wide_only = 1'b1;
    cfg_width_max <= 3'd6;
    repeat (3) @(posedge clk);
    add_block(71, 1'b1, 200, 0);
    wait_quiet("chain for the start cases");
    for (int beats = PAUSE_FIRST; beats <= PAUSE_LAST; beats++) begin
      prep_queue.push_back(71);
      repeat (20) @(posedge clk);
      pause_beat = beats;
      pause_cycles = 4;
      probe_r_edge = -1;
      probe_out_edge = -1;
      probe = 1'b1;
      add_block(71, 1'b0, 200, 0);
      wait_quiet($sformatf("start with a pause after %0d R beats", beats));
      probe = 1'b0;
      delay[beats] = int'(probe_out_edge - probe_r_edge);
      $display("first beat out %0d cycles after the first R beat, pause after %0d beats", delay[beats], beats);
      if (beats > PAUSE_FIRST && delay[beats] > delay[beats - 1] + 1) begin
        fail($sformatf("one more R beat before the pause held the first beat back by %0d cycles",
                       delay[beats] - delay[beats - 1]));
      end
    end
    wide_only = 1'b0;
    r_latency_min = 20;
    r_latency_max = 60;
  endtask

  // a reset of one cycle at the port, at every cycle around the end of a cancelled walk, leaves the lane as
  // a longer reset does: the models start again, and a chain stored and prepared after it reads back whole
  task automatic short_reset_after_cancel();
    string phase;
    set_stalls(100);
    pass_rate = 0;
    prep_rate = 100;
    cfg_width_max <= 3'd6;
    repeat (3) @(posedge clk);
    foreach (SHORT_RESET_CANCELS[c]) begin
      for (int offset = 0; offset < 7; offset++) begin
        phase = $sformatf("one-cycle reset %0d cycles after the last beat, cancel %0d cycles after the PREPARE",
                          offset, SHORT_RESET_CANCELS[c]);
        add_block(71, 1'b1, 600, 0);
        wait_quiet({phase, ": chain stored"});
        arm_cancel(71, SHORT_RESET_CANCELS[c]);
        prep_queue.push_back(71);
        wait_cancel(phase);
        while (read_queue.size() > 0) @(posedge clk);
        repeat (offset) @(posedge clk);
        rst_n <= 1'b0;
        @(posedge clk);
        rst_n <= 1'b1;

        // the lane registers its reset, so a request may still be taken in the edge after the pulse
        repeat (2) @(posedge clk);
        reset_models();
        end_cancel();
        repeat (3) @(posedge clk);
        if (!stat_idle) fail({phase, ": lane not idle"});
        add_block(75, 1'b1, 100, 0);
        wait_quiet({phase, ": new chain"});
        prep_queue.push_back(75);
        repeat (200) @(posedge clk);
        add_block(75, 1'b0, 100, 0);
        wait_quiet(phase);
      end
    end
    prep_rate = 50;
  endtask

  task automatic sustained(string phase, bit fresh, bit measure);
    real rate;
    first_accept = -1;
    latency_max = 0;
    latency_min = 1000;
    measure_latency = measure;
    add_block(51, fresh, 1584, 0);
    add_block(53, fresh, 1584, 0);
    add_block(55, fresh, 1584, 0);
    add_block(57, 1'b1, 1584, 0);
    wait_quiet(phase);
    measure_latency = 1'b0;
    if (!measure) return;
    rate = real'(4 * 1584) / real'(last_delivery - first_accept + 1);
    // the level's figures come from the top-level bench, so these are plain lines
    $display("%s: %0.4f beats per cycle, %0.3f LLRs per slice per cycle, latency %0d to %0d cycles", phase,
             rate, rate * 16.0 / real'(COMBINE_SLICES), latency_min, latency_max);
    if (rate * 16.0 / real'(COMBINE_SLICES) < 3.96) fail("throughput below 3.96 LLRs per slice per cycle");
    if (COMBINE_SLICES == 4 && (latency_max != 3 || latency_min != 3)) begin
      fail("own-slot latency is not 3 cycles with the line resident");
    end
  endtask

  int unstored_before;
  int reserves_before;
  int releases_before;
  int held_beats;
  int taken_beats;

  initial begin
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    if (!stat_idle) fail("lane not idle after reset");
    cfg_enable <= 1'b1;
    repeat (3) @(posedge clk);

    // first transmissions with random stalls
    set_stalls(70);
    cfg_width_max <= 3'd6;
    repeat (3) @(posedge clk);
    add_block(5, 1'b1, 1584, 0);
    add_stray(3);
    add_block(7, 1'b1, 100, 0);
    add_block(9, 1'b1, 2, 0);
    add_block(11, 1'b1, 300, 0);
    add_block(13, 1'b1, 60, 0);
    wait_quiet("first transmission");

    // prepared retransmissions, narrower fields
    cfg_width_max <= 3'd4;
    repeat (3) @(posedge clk);
    prep_queue.push_back(5);
    prep_queue.push_back(7);
    prep_queue.push_back(13);
    repeat (200) @(posedge clk);
    add_block(5, 1'b0, 1584, 0);
    add_block(7, 1'b0, 100, 0);
    add_block(13, 1'b0, 80, 0);
    wait_quiet("prepared retransmission");

    // unprepared retransmissions, shorter and longer than stored, and a new block reused at once
    cfg_width_max <= 3'd5;
    inject_errors = 3;
    repeat (3) @(posedge clk);
    add_block(9, 1'b0, 2, 0);
    add_block(11, 1'b0, 200, 0);
    add_block(7, 1'b0, 160, 0);
    add_block(21, 1'b1, 40, 0);
    add_block(21, 1'b0, 40, 0);
    wait_quiet("unprepared retransmission");

    if (axi_errors != 3) fail($sformatf("%0d axi error pulses, want 3", axi_errors));

    // while the lane is disabled every station holds its beats and takes no new ones
    out_rate = 100;
    in_rate = 100;
    pass_rate = 100;
    add_stray(4);
    add_block(41, 1'b1, 200, 0);
    repeat (60) @(posedge clk);
    cfg_enable <= 1'b0;
    repeat (5) @(posedge clk);
    held_beats = expect_queue[3].size();
    taken_beats = own_sent + pass_sent[1] + pass_sent[2] + pass_sent[3];
    repeat (300) @(posedge clk);
    if (expect_queue[3].size() != held_beats) fail("beats delivered while the lane is disabled");
    if (own_sent + pass_sent[1] + pass_sent[2] + pass_sent[3] != taken_beats) begin
      fail("beats taken in while the lane is disabled");
    end
    if (slot_in_ready != 4'd0) fail("a slot station takes beats while the lane is disabled");
    if (slot_out_valid != 4'd0) fail("a slot station offers beats while the lane is disabled");
    if (own_sent == own_received
        && expect_queue[0].size() + expect_queue[1].size() + expect_queue[2].size() == 0) begin
      fail("no beat held inside while the lane is disabled");
    end
    cfg_enable <= 1'b1;
    out_rate = 70;
    wait_quiet("enable");

    // on an idle lane too, the stations' ready follows enable both ways
    pass_rate = 0;
    repeat (40) @(posedge clk);
    cfg_enable <= 1'b0;
    repeat (100) @(posedge clk);
    if (slot_in_ready != 4'd0) fail("a slot station of the idle lane stays ready after enable fell");
    taken_beats = own_sent + pass_sent[1] + pass_sent[2] + pass_sent[3];
    pass_rate = 100;
    add_stray(2);
    repeat (50) @(posedge clk);
    if (own_sent + pass_sent[1] + pass_sent[2] + pass_sent[3] != taken_beats) begin
      fail("beats taken in by the idle lane while it is disabled");
    end
    pass_rate = 0;
    cfg_enable <= 1'b1;
    wait_quiet("enable on an idle lane");
    repeat (40) @(posedge clk);
    if (slot_in_ready != 4'hf) fail("a slot station of the idle lane is not ready after enable rose");

    // a reset of the idle lane, with every pass station's entry pointers away from their reset values
    for (int s = 1; s < 4; s++) begin
      if (pass_sent[s] % 2 == 0) pass_extra[s] = 1;
    end
    if (own_sent % 2 == 0) add_stray(1);
    wait_quiet("odd beat counts");
    reset_lane(1'b0);
    pass_rate = 30;
    add_stray(3);
    add_block(11, 1'b0, 60, 0);
    wait_quiet("after a reset of the idle lane");

    // prepared blocks that do not match are cancelled
    cfg_width_max <= 3'd6;
    repeat (3) @(posedge clk);
    prep_queue.push_back(7);
    prep_queue.push_back(11);
    prep_queue.push_back(13);
    prep_queue.push_back(21);
    prep_queue.push_back(9);
    repeat (400) @(posedge clk);
    add_block(5, 1'b0, 400, 0);
    add_block(11, 1'b0, 200, 0);
    wait_quiet("cancelled prepare");

    // a new-data block whose descriptor heads the prepared queue cancels it and acquires the descriptor itself
    prep_queue.push_back(13);
    repeat (300) @(posedge clk);
    add_block(13, 1'b1, 64, 0);
    wait_quiet("new data on a prepared descriptor");

    // the same found by the lookup before an acquire attempt; the model refuses only the lane's own acquire
    // until the prefetcher holds the descriptor, and the block then cancels the prepared entry and acquires
    // with its own reservation, never taking the prefetcher's acquisition; slow responses and several tries
    // let the queue's head turn up while a retried acquire is in flight
    pm_latency_min = 12;
    pm_latency_max = 30;
    for (int trial = 0; trial < 10; trial++) begin
      int waited;
      reserves_before = requests[PM_RESERVE];
      releases_before = requests[PM_RELEASE];
      refuse_fresh[21] = 1'b1;
      add_block(21, 1'b1, 100, 0);
      repeat (trial == 0 ? 1000 : random_range(700, 400)) @(posedge clk);
      if (expect_queue[3].size() != 1) fail("last beat of a new-data block not held for its descriptor");
      prep_queue.push_back(21);
      waited = 0;
      while (!busy[21] && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (!busy[21]) fail("prepared descriptor 21 not acquired by the prefetcher");
      refuse_fresh[21] = 1'b0;
      wait_quiet($sformatf("new data found in the queue, try %0d", trial));
      if (requests[PM_RESERVE] != reserves_before) begin
        fail($sformatf("%0d reservations asked for the block found in the queue, want 0",
                       requests[PM_RESERVE] - reserves_before));
      end
      if (requests[PM_RELEASE] - releases_before != 2) begin
        fail($sformatf("%0d releases for the block found in the queue, want 2 (the cancelled entry and the block)",
                       requests[PM_RELEASE] - releases_before));
      end
    end
    pm_latency_min = 4;
    pm_latency_max = 10;

    // busy descriptor: the block goes on until the write-back buffer is full, the store waits for the release
    held[9] = 1'b1;
    wide_only = 1'b1;
    add_block(9, 1'b1, 800, 0);
    wide_only = 1'b0;
    repeat (3000) @(posedge clk);
    if (busy[9]) fail("descriptor 9 acquired while held");
    if (expect_queue[3].size() == 0) fail("block on a held descriptor not held back by the full write-back buffer");
    if (expect_queue[3].size() == 800) fail("block on a held descriptor not started");
    held[9] = 1'b0;
    wait_quiet("busy descriptor");

    // reservation refused: delivered, not stored
    unstored_before = unstored_count;
    reserve_limit = 0;
    add_block(13, 1'b0, 64, 1);
    add_block(15, 1'b1, 64, 1);
    wait_quiet("pages short");
    reserve_limit = 4096;
    if (unstored_count - unstored_before != 2) fail($sformatf("unstored pulses %0d, want 2",
                                                        unstored_count - unstored_before));
    check_chain(13);

    // cancels from ACKs, directed
    cancel_cases();

    set_stalls(70);
    release_bound = 1'b0;
    for (int round = 0; round < 24; round++) soak_round(round);
    release_bound = 1'b1;

    // sustained blocks at 6 bits, no stalls, every R beat of the port for this lane
    set_stalls(100);
    pass_rate = 100;
    r_full_rate = 1;
    pm_latency_min = 8;
    pm_latency_max = 14;
    wide_only = 1'b1;
    cfg_width_max <= 3'd6;
    repeat (3) @(posedge clk);
    sustained("sustained first transmission", 1'b1, 1'b1);
    prep_queue.push_back(51);
    prep_queue.push_back(53);
    prep_queue.push_back(55);
    repeat (600) @(posedge clk);
    sustained("sustained retransmission", 1'b0, 1'b1);

    // a short retransmission of a long chain is released only after the walk has ended
    set_stalls(100);
    add_block(55, 1'b0, 40, 0);
    wait_quiet("short retransmission of a long chain");

    // fast memory and a stalling decoder, so that the prefetch buffer limit is what holds reads back
    r_latency_min = 4;
    r_latency_max = 8;
    out_rate = 30;
    prep_queue.push_back(51);
    prep_queue.push_back(53);
    prep_queue.push_back(55);
    repeat (600) @(posedge clk);
    sustained("fast memory, stalling decoder", 1'b0, 1'b0);
    out_rate = 100;

    // the head of the prepared queue is released without the blocks behind it
    set_stalls(70);
    release_ahead_of_queue();

    // block start after a burst cut by a pause
    start_after_pause();

    // a reset in the middle of traffic loses every block and chain, in the lane and in the models
    set_stalls(70);
    r_latency_min = 20;
    r_latency_max = 60;
    prep_queue.push_back(51);
    prep_queue.push_back(53);
    repeat (300) @(posedge clk);
    add_block(51, 1'b0, 1584, 0);
    add_block(53, 1'b0, 1584, 0);
    add_block(57, 1'b1, 1584, 0);
    repeat (2500) @(posedge clk);
    reset_lane(1'b1);
    add_block(5, 1'b1, 300, 0);
    add_block(7, 1'b1, 100, 0);
    wait_quiet("after a reset in traffic");
    prep_queue.push_back(5);
    repeat (200) @(posedge clk);
    add_block(5, 1'b0, 300, 0);
    add_block(7, 1'b0, 100, 0);
    wait_quiet("retransmission after a reset in traffic");

    // a reset of a single cycle
    short_reset_after_cancel();

    $display("read beats outstanding at most %0d", read_outstanding_max);
    $display("requests: acquire %0d reserve %0d alloc %0d link_read %0d link_write %0d release %0d, refused %0d",
             requests[1], requests[2], requests[3], requests[4], requests[5], requests[6], refused);
    if (axi_errors != 3) fail("axi error pulses");

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "lane bench failed");
    end
  end

endmodule
