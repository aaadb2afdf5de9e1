`timescale 1ns/1ps

module hsb_tb;

  import hsb_tb_pkg::*;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_BASE = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_RESERVED = 12'h014;
  localparam logic [11:0] REG_UNSTORED = 12'h018;
  localparam logic [11:0] REG_MSG_ERRORS = 12'h01c;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h020;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h024;
  localparam logic [11:0] REG_LANE_BLOCKS = 12'h030;

  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_DROPPED = 2;

  localparam int MSG_ACK = 1;
  localparam int MSG_NACK = 2;
  localparam int MSG_PREPARE = 3;

  // an ACK this close to a block start may still be in flight when the lane reads the descriptor
  localparam int RACE_WINDOW = 64;

  // the tie between a cancel and a first beat is taken inside the lane, so an ACK and a first beat this close at
  // the ports may go either way
  localparam int TIE_WINDOW = 16;
  localparam int RESET_SETTLE = 8;
  localparam real AHB_HOLD = 0.1;

  // clocks and resets
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  real clk_period = 0.678;
  real hclk_period = 2.0;
  real hclk_offset = 0.41;

  // design ports
  logic scan_en = 0;
  logic [24:0] scan_in = '0;
  wire [24:0] scan_out;

  logic [3:0] demap_valid = '0;
  wire [3:0] demap_ready;
  logic [511:0] demap_llr = '0;
  logic [3:0] demap_first = '0;
  logic [3:0] demap_last = '0;
  logic [51:0] demap_tag = '0;

  wire [3:0] decoder_valid;
  logic [3:0] decoder_ready = '0;
  wire [511:0] decoder_llr;
  wire [3:0] decoder_first;
  wire [3:0] decoder_last;
  wire [51:0] decoder_tag;

  wire axi_arvalid;
  wire axi_arready;
  wire [3:0] axi_arid;
  wire [39:0] axi_araddr;
  wire [7:0] axi_arlen;
  wire [2:0] axi_arsize;
  wire [1:0] axi_arburst;
  wire axi_rvalid;
  wire axi_rready;
  wire [3:0] axi_rid;
  wire [511:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rlast;
  wire axi_awvalid;
  wire axi_awready;
  wire [3:0] axi_awid;
  wire [39:0] axi_awaddr;
  wire [7:0] axi_awlen;
  wire [2:0] axi_awsize;
  wire [1:0] axi_awburst;
  wire axi_wvalid;
  wire axi_wready;
  wire [511:0] axi_wdata;
  wire [63:0] axi_wstrb;
  wire axi_wlast;
  wire axi_bvalid;
  wire axi_bready;
  wire [3:0] axi_bid;
  wire [1:0] axi_bresp;

  logic feedback_valid = 0;
  wire feedback_ready;
  logic [31:0] feedback_msg = '0;

  logic ahb_hsel = 0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire ahb_irq;

  // single slave, so the bus ready is its own
  assign ahb_hready = ahb_hreadyout;

  hsb_top dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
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
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq)
  );

  // memory model settings
  logic [63:0] memory_seed = 64'd1;
  int memory_latency_min = 8;
  int memory_latency_max = 24;
  int memory_ready_percent = 100;
  int memory_gap_percent = 0;
  logic memory_interleave = 1;
  logic read_error_toggle = 0;
  logic write_error_toggle = 0;
  logic stray_read_toggle = 0;
  logic stray_write_toggle = 0;
  logic [3:0] stray_id = '0;
  logic hold_arready = 0;
  logic hold_awready = 0;
  logic hold_wready = 0;
  logic hold_bvalid = 0;
  int response_latency = -1;
  wire commit_valid;
  wire [3:0] commit_id;
  wire [39:0] commit_addr;
  wire [511:0] commit_data;
  int memory_errors;
  int memory_reads_outstanding;
  int memory_writes_outstanding;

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
    .seed(memory_seed),
    .latency_min(memory_latency_min),
    .latency_max(memory_latency_max),
    .ready_percent(memory_ready_percent),
    .gap_percent(memory_gap_percent),
    .interleave(memory_interleave),
    .read_error_toggle(read_error_toggle),
    .write_error_toggle(write_error_toggle),
    .stray_read_toggle(stray_read_toggle),
    .stray_write_toggle(stray_write_toggle),
    .stray_id(stray_id),
    .hold_arready(hold_arready),
    .hold_awready(hold_awready),
    .hold_wready(hold_wready),
    .hold_bvalid(hold_bvalid),
    .response_latency(response_latency),
    .commit_valid(commit_valid),
    .commit_id(commit_id),
    .commit_addr(commit_addr),
    .commit_data(commit_data),
    .protocol_errors(memory_errors),
    .reads_outstanding(memory_reads_outstanding),
    .writes_outstanding(memory_writes_outstanding)
  );

  // run settings
  string test_name = "workload";
  longint unsigned seed = 1;
  longint cycle_limit = 400000;
  int decoder_ready_percent = 100;
  int demap_gap_percent = 0;
  int feedback_gap_percent = 0;
  int width_setting = 6;
  logic [16:0] base_setting = '0;
  bit drivers_frozen = 0;
  bit trace_ahb = 0;
  bit trace_model = 0;

  // random streams: lanes 0 to 3, decoder 4, feedback 5, AHB 6, tests 7
  longint unsigned streams [8];

  // bench state
  longint cycle = 0;
  int errors = 0;
  int reported_memory_errors = 0;
  longint last_progress = 0;
  int reset_low_cycles = 0;
  longint reset_release_cycle = -1;
  longint first_port_activity = -1;
  bit core_ready_seen = 0;
  bit reset_port_reported = 0;
  bit ready_port_reported = 0;
  bit activity_reported = 0;
  int next_serial = 1;
  int outstanding_blocks = 0;

  // descriptor and page model
  hsb_tb_descriptor descriptors [DESCRIPTOR_COUNT];
  hsb_tb_chain page_owner [TOTAL_PAGES];
  int pending_messages [DESCRIPTOR_COUNT];
  int pending_acks [DESCRIPTOR_COUNT];
  bit claimed [DESCRIPTOR_COUNT];
  int live_page_total = 0;
  int maybe_page_total = 0;
  int inflight_reservations = 0;
  longint recent_change_cycle [$];
  int recent_change_pages [$];

  // per lane
  hsb_tb_block lane_queue [4][$];
  hsb_tb_block lane_current [4];
  bit lane_driving [4];
  int lane_beat [4];
  longint lane_next_allowed [4];
  hsb_tb_block flight_block [4][$];
  int flight_beat [4][$];
  longint flight_cycle [4][$];
  hsb_tb_block prepared [4][$];
  hsb_tb_block prepare_waiting [4][$];
  int prepares_queued [4];
  hsb_tb_block writing [4][$];
  hsb_tb_block releasing [4][$];
  int lane_write_count [4];
  int lane_response_count [4];
  int read_beats_outstanding [4];
  int writes_outstanding [4];
  int blocks_done [4];

  // feedback messages
  logic [31:0] message_queue [$];
  hsb_tb_block message_block [$];
  hsb_tb_block feedback_block;

  // expected register values
  int unstored_count = 0;
  int unknown_messages = 0;
  int duplicate_acks_min = 0;
  int duplicate_acks_max = 0;
  bit irq_unstored = 0;
  bit irq_message = 0;
  bit irq_message_maybe = 0;
  bit irq_axi = 0;
  int axi_error_events = 0;

  // AHB master
  logic [11:0] ahb_list_offset [4];
  bit ahb_list_write [4];
  logic [31:0] ahb_list_wdata [4];
  logic [31:0] ahb_list_rdata [4];
  int ahb_list_status [4];
  longint ahb_list_cycle [4];
  logic [2:0] ahb_list_size [4];
  bit ahb_in_data_phase = 0;
  int hresetn_low_edges = 0;

  // measurements
  int write_lines_total = 0;
  int pages_reused = 0;
  hsb_tb_block measured [$];

  // each lane's read bursts, and the data beats that wait for their prefetch buffer write
  localparam int FILL_BOUND = 6;
  localparam int FILL_HORIZON = 64;
  localparam int CANCEL_BOUND = 64;
  logic [39:0] burst_addr [4][$];
  int burst_beats [4][$];
  int burst_sent [4][$];
  int burst_descriptor [4][$];
  hsb_tb_block burst_block [4][$];
  longint fill_cycle [4][$];
  logic [511:0] fill_data [4][$];
  hsb_tb_block fill_block [4][$];
  longint last_read_beat [int];
  int read_beats_seen [int];
  longint read_request_cycle [int][$];
  int read_request_lane [int][$];
  hsb_tb_block cancelled_entry [DESCRIPTOR_COUNT];
  int fill_worst = 0;
  int fill_lines = 0;
  int fill_dropped = 0;
  int fill_late = 0;
  int fill_faults = 0;
  int fill_histogram [16] = '{default: 0};

  // cancelled walks, each of which the prefetcher may close with one data line of its own
  hsb_tb_block close_entry [4][$];
  longint close_after [4][$];
  int closes_seen [4] = '{default: 0};

  // lines written before their block was complete, checked when it is
  logic [511:0] early_data [int][$];
  int early_line [int][$];

  // AHB requests to the master process
  int ahb_request_count = 0;
  bit ahb_request_release = 0;
  int ahb_request_serial = 0;
  int ahb_done_serial = 0;

  // background traffic for the randomised runs
  int traffic_lanes = 4'b1111;
  int traffic_blocks = 0;
  int traffic_min_beats = 2;
  int traffic_max_beats = 64;
  int traffic_profile = PROFILE_MIXED;
  int traffic_first = 0;
  int traffic_count = 32;
  int traffic_retransmit_percent = 50;
  int traffic_prepare_percent = 50;
  int traffic_ack_percent = 20;
  int traffic_lone_percent = 0;
  bit traffic_on = 0;
  bit traffic_used = 0;

  initial begin
    foreach (descriptors[i])
      descriptors[i] = new(i);
    foreach (page_owner[i])
      page_owner[i] = null;
    foreach (pending_messages[i])
      pending_messages[i] = 0;
    foreach (pending_acks[i])
      pending_acks[i] = 0;
    foreach (claimed[i])
      claimed[i] = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_current[lane] = null;
      lane_driving[lane] = 0;
      lane_beat[lane] = 0;
      lane_next_allowed[lane] = 0;
      lane_write_count[lane] = 0;
      lane_response_count[lane] = 0;
      read_beats_outstanding[lane] = 0;
      writes_outstanding[lane] = 0;
      blocks_done[lane] = 0;
      prepares_queued[lane] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      ahb_list_offset[i] = '0;
      ahb_list_write[i] = 0;
      ahb_list_wdata[i] = '0;
      ahb_list_rdata[i] = '0;
      ahb_list_status[i] = 0;
      ahb_list_cycle[i] = 0;
      ahb_list_size[i] = 3'd2;
    end
    feedback_block = null;
  end

  // clocks
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    #(clk_period / 2.0);
    forever begin
      clk = ~clk;
      #(clk_period / 2.0);
    end
  end

  initial begin
    #(hclk_offset);
    forever begin
      hclk = ~hclk;
      #(hclk_period / 2.0);
    end
  end

  // reporting
  function automatic void report_error(input string message);
    errors++;
    $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    if (errors == 1)
      $display("BENCH FAIL");
    $error("%s", message);
  endfunction

  function automatic string hex128(input logic [127:0] value);
    return $sformatf("%032h", value);
  endfunction

  function automatic int stream_below(input int stream, input int limit);
    return random_below(streams[stream], limit);
  endfunction

  // page accounting
  function automatic void count_chain(input hsb_tb_chain chain, input int sign);
    if (!chain.counted)
      return;
    if (chain.state == CHAIN_LIVE)
      live_page_total += sign * chain.page_count;
    if (chain.state == CHAIN_MAYBE)
      maybe_page_total += sign * chain.page_count;
  endfunction

  function automatic void set_chain_state(input hsb_tb_chain chain, input int state);
    if (chain == null || chain.state == state)
      return;
    count_chain(chain, -1);
    if (chain.state == CHAIN_MAYBE && state == CHAIN_LIVE)
      foreach (chain.conflict_cycles[i])
        report_error($sformatf("page %0d of the chain of descriptor %0d was written by lane %0d at cycle %0d while that chain was still in use",
                               chain.conflict_pages[i], chain.descriptor, chain.conflict_lanes[i], chain.conflict_cycles[i]));
    if (state != CHAIN_MAYBE) begin
      chain.conflict_cycles.delete();
      chain.conflict_pages.delete();
      chain.conflict_lanes.delete();
    end
    if (state == CHAIN_FREE && chain.counted)
      note_change(chain.page_count);
    chain.state = state;
    count_chain(chain, 1);
  endfunction

  function automatic void note_change(input int pages);
    recent_change_cycle.push_back(cycle);
    recent_change_pages.push_back(pages);
  endfunction

  function automatic int recent_pages();
    int total;
    while (recent_change_cycle.size() > 0 && recent_change_cycle[0] < cycle - 48) begin
      void'(recent_change_cycle.pop_front());
      void'(recent_change_pages.pop_front());
    end
    total = 0;
    foreach (recent_change_pages[i])
      total += recent_change_pages[i];
    return total;
  endfunction

  function automatic int available_pages();
    return TOTAL_PAGES - live_page_total - maybe_page_total - RESERVE_PAGES * inflight_reservations;
  endfunction

  // candidates
  function automatic void add_candidate(input hsb_tb_block block, input hsb_tb_chain base, input bit held);
    foreach (block.base[i])
      if (block.base[i] == base && block.held[i] == held)
        return;
    block.base.push_back(base);
    block.held.push_back(held);
    if (base != null) begin
      foreach (block.touched[i])
        if (block.touched[i] == base)
          return;
      block.touched.push_back(base);
    end
  endfunction

  function automatic void update_base_states(input hsb_tb_block block);
    int present;
    foreach (block.touched[i]) begin
      if (block.touched[i] == block.result)
        continue;
      present = 0;
      foreach (block.base[k])
        if (block.base[k] == block.touched[i])
          present++;
      if (present == block.base.size())
        set_chain_state(block.touched[i], CHAIN_LIVE);
      else if (present == 0)
        set_chain_state(block.touched[i], CHAIN_FREE);
      else
        set_chain_state(block.touched[i], CHAIN_MAYBE);
    end
  endfunction

  function automatic void form_candidates(input hsb_tb_block block, input hsb_tb_descriptor descriptor);
    block.base.delete();
    block.held.delete();
    foreach (descriptor.alternatives[i])
      add_candidate(block, descriptor.alternatives[i], 0);
    if (!block.new_data && cycle - descriptor.ack_cycle < RACE_WINDOW) begin
      foreach (descriptor.before_ack[i])
        add_candidate(block, descriptor.before_ack[i], 1);
      block.raced = 1;
      duplicate_acks_max++;
    end
    update_base_states(block);
  endfunction

  function automatic void narrow_candidates(input hsb_tb_block block, input int keep []);
    hsb_tb_chain bases [$];
    bit helds [$];
    foreach (keep[i]) begin
      bases.push_back(block.base[keep[i]]);
      helds.push_back(block.held[keep[i]]);
    end
    block.base = bases;
    block.held = helds;
    update_base_states(block);
  endfunction

  function automatic void resolve_by_read(input hsb_tb_block block, input hsb_tb_chain chain);
    int keep [];
    int count;
    count = 0;
    foreach (block.base[i])
      if (block.base[i] == chain)
        count++;
    if (count == 0) begin
      report_error($sformatf("lane %0d reads the chain of descriptor %0d, which %s does not hold", block.lane,
                             chain.descriptor, block.name()));
      return;
    end
    keep = new[count];
    count = 0;
    foreach (block.base[i])
      if (block.base[i] == chain)
        keep[count++] = i;
    narrow_candidates(block, keep);
    block.acquired = 1;
  endfunction

  // storage prediction at the reservation
  function automatic void predict_storage(input hsb_tb_block block);
    int available;
    int settle;
    available = available_pages();
    settle = recent_pages();
    if (available - settle >= RESERVE_PAGES + maybe_page_total)
      block.predicted_stored = 1;
    else if (available + maybe_page_total + RESERVE_PAGES * 4 < RESERVE_PAGES)
      block.predicted_stored = 0;
    else if (available >= RESERVE_PAGES + maybe_page_total && settle == 0)
      block.predicted_stored = 1;
    else if (available + maybe_page_total < RESERVE_PAGES && settle == 0 && inflight_reservations == 0)
      block.predicted_stored = 0;
    else begin
      report_error($sformatf("bench cannot tell whether %s is stored: %0d pages available, %0d changing (%0d live, %0d in flight)",
                             block.name(), available, settle, live_page_total, inflight_reservations));
      block.predicted_stored = available >= RESERVE_PAGES;
    end
    block.activated = 1;
    if (block.predicted_stored) begin
      block.result = new(block.serial, block.descriptor, block.lane);
      inflight_reservations++;
    end
  endfunction

  function automatic void activate(input hsb_tb_block block);
    hsb_tb_descriptor descriptor;
    descriptor = descriptors[block.descriptor];
    descriptor.user = block;
    descriptor.last_lane = block.lane;
    if (!block.prepared)
      form_candidates(block, descriptor);
    predict_storage(block);
  endfunction

  function automatic void wake_waiter(input hsb_tb_descriptor descriptor);
    hsb_tb_block block;
    if (descriptor.waiters_size() == 0)
      return;
    block = descriptor.pop_waiter();
    activate(block);
  endfunction

  function automatic void cancel_prepared(input hsb_tb_block entry);
    undo_prepare(entry);
    wake_waiter(descriptors[entry.descriptor]);
  endfunction

  function automatic void undo_prepare(input hsb_tb_block entry);
    hsb_tb_descriptor descriptor;
    hsb_tb_chain posts [$];
    hsb_tb_chain post;
    bit found;
    descriptor = descriptors[entry.descriptor];
    if (entry.prepared)
      allow_close(entry, entry.lane);
    foreach (entry.base[k]) begin
      post = (entry.held[k] || entry.held_acks > 0) ? null : entry.base[k];
      found = 0;
      foreach (posts[i])
        if (posts[i] == post)
          found = 1;
      if (!found)
        posts.push_back(post);
    end
    if (posts.size() == 0)
      posts.push_back(null);
    descriptor.alternatives = posts;
    chain_states_after(entry, descriptor);
    entry.prepared = 0;
    entry.cancelled = 1;
    entry.cancel_cycle = cycle;
    entry.acquired = 0;
    entry.held_acks = 0;
    entry.base.delete();
    entry.held.delete();
    cancelled_entry[entry.descriptor] = entry;
    if (descriptor.user == entry)
      descriptor.user = null;
    if (descriptor.held_prepare == entry)
      descriptor.held_prepare = null;
  endfunction

  // an ACK removes a prepared block that has not started, and is then served
  function automatic void cancel_on_ack(input hsb_tb_block entry);
    int position;
    position = -1;
    foreach (prepared[entry.lane][i])
      if (prepared[entry.lane][i] == entry)
        position = i;
    if (position >= 0)
      prepared[entry.lane].delete(position);
    $display("INFO cycle %0d: ACK for descriptor %0d cancels its prepared block on lane %0d", cycle, entry.descriptor,
             entry.lane);
    undo_prepare(entry);
    entry.cancel_by_ack = 1;
    forward_waiting(entry.lane);
  endfunction

  // a PREPARE that an ACK finds still held in the page manager is never forwarded
  function automatic void drop_prepare(input hsb_tb_block entry);
    int position;
    position = -1;
    foreach (prepare_waiting[entry.lane][i])
      if (prepare_waiting[entry.lane][i] == entry)
        position = i;
    if (position >= 0)
      prepare_waiting[entry.lane].delete(position);
    position = -1;
    foreach (prepared[entry.lane][i])
      if (prepared[entry.lane][i] == entry)
        position = i;
    if (position >= 0)
      prepared[entry.lane].delete(position);
    $display("INFO cycle %0d: ACK for descriptor %0d drops its PREPARE for lane %0d, held %s", cycle, entry.descriptor,
             entry.lane, entry.prepare_held ? "for room in the lane queue" : "until the release of the block before it");
    entry.prepared = 0;
    entry.prepare_held = 0;
    entry.prepare_pm_held = 0;
    undo_prepare(entry);
    entry.cancel_by_ack = 1;
    entry.dropped = 1;
    forward_waiting(entry.lane);
  endfunction

  // a PREPARE held for a full lane queue goes on when the queue has room
  function automatic void forward_waiting(input int lane);
    hsb_tb_block block;
    while (prepare_waiting[lane].size() > 0 && prepared[lane].size() < 4) begin
      block = prepare_waiting[lane].pop_front();
      block.prepare_held = 0;
      block.prepared = 1;
      block.prepare_cycle = cycle;
      prepared[lane].push_back(block);
    end
  endfunction

  function automatic void chain_states_after(input hsb_tb_block block, input hsb_tb_descriptor descriptor);
    int present;
    foreach (block.touched[i]) begin
      present = 0;
      foreach (descriptor.alternatives[k])
        if (descriptor.alternatives[k] == block.touched[i])
          present++;
      if (present == descriptor.alternatives.size())
        set_chain_state(block.touched[i], CHAIN_LIVE);
      else if (present == 0)
        set_chain_state(block.touched[i], CHAIN_FREE);
      else
        set_chain_state(block.touched[i], CHAIN_MAYBE);
    end
  endfunction

  // block start at the first accepted beat
  function automatic void on_block_start(input hsb_tb_block block);
    hsb_tb_descriptor descriptor;
    int position;
    hsb_tb_block entry;
    descriptor = descriptors[block.descriptor];
    block.width_max = width_setting;
    writing[block.lane].push_back(block);
    if (!block.new_data && descriptor.acknowledged && pending_acks[block.descriptor] == 0 &&
        cycle - descriptor.ack_taken >= RACE_WINDOW)
      report_error($sformatf("bench started %s %0d cycles after the ACK for its descriptor", block.name(),
                             cycle - descriptor.ack_taken));
    if (block.new_data)
      descriptor.acknowledged = 0;
    descriptor.writer = block;
    cancelled_entry[block.descriptor] = null;
    // a block whose prepared entry was cancelled walks its chain again, and those reads are not the cut walk's
    if (block.cancelled && block.lines_before_start < 0)
      block.lines_before_start = block.lines_read;

    if (!block.new_data) begin
      position = -1;
      for (int i = 0; i < prepared[block.lane].size(); i++)
        if (position < 0 && prepared[block.lane][i].descriptor == block.descriptor)
          position = i;
      if (position >= 0) begin
        repeat (position)
          cancel_prepared(prepared[block.lane].pop_front());
        entry = prepared[block.lane].pop_front();

        // the lane then reads and walks the chain itself, and may cut the walk of its own entry as well
        if (position > 0)
          allow_close(entry, block.lane);
        if (entry != block) begin
          block.prepared = 1;
          block.base = entry.base;
          block.held = entry.held;
          block.touched = entry.touched;
          block.acquired = entry.acquired;
          block.held_acks = entry.held_acks;
          descriptor.user = block;
          retarget_reads(block.lane, entry, block);
        end
        descriptor.last_lane = block.lane;
        predict_storage(block);
        forward_waiting(block.lane);
        return;
      end
      while (prepared[block.lane].size() > 0)
        cancel_prepared(prepared[block.lane].pop_front());
      forward_waiting(block.lane);
    end

    if (descriptor.user == null || descriptor.user == block)
      activate(block);
    else
      descriptor.push_waiter(block);
  endfunction

  // messages
  // an ACK cancels D on every lane and drops a PREPARE for D still held, and is then served or held itself
  function automatic void on_ack(input int index);
    hsb_tb_descriptor descriptor;
    hsb_tb_block block;
    bit cancelled;
    bit tie;
    int count;
    descriptor = descriptors[index];
    descriptor.ack_taken = cycle;
    block = descriptor.user;
    if (block != null && (block.prepare_held || block.prepare_pm_held)) begin
      drop_prepare(block);
      block = null;
    end
    cancelled = block != null && block.prepared && block.first_accept < 0;
    tie = block != null && block.prepared && block.first_accept >= 0 && block.first_out < 0 &&
          cycle - block.first_accept < TIE_WINDOW;
    if (cancelled) begin
      cancel_on_ack(block);
      block = null;
    end
    if (block != null) begin
      if (block.acquired && !tie) begin
        block.held_acks++;
      end else begin
        if (tie) begin
          $display("INFO cycle %0d: ACK for descriptor %0d meets the first beat of %s, taken at cycle %0d", cycle,
                   index, block.name(), block.first_accept);
          allow_close(block, block.lane);
        end
        count = block.base.size();
        for (int k = 0; k < count; k++)
          if (!block.held[k])
            add_candidate(block, block.base[k], 1);
        for (int k = 0; k < count; k++)
          if (!block.held[k])
            block.base[k] = null;
        dedupe_candidates(block);
        update_base_states(block);
        block.raced = 1;
        duplicate_acks_max++;
        irq_message_maybe = 1;
      end
      return;
    end
    if (!descriptor.holds_chain()) begin
      duplicate_acks_min++;
      duplicate_acks_max++;
      irq_message = 1;
    end else if (descriptor.ambiguous()) begin
      duplicate_acks_max++;
      irq_message_maybe = 1;
    end
    descriptor.before_ack = descriptor.alternatives;
    descriptor.ack_cycle = cycle;
    foreach (descriptor.alternatives[i])
      set_chain_state(descriptor.alternatives[i], CHAIN_FREE);
    descriptor.alternatives.delete();
    descriptor.alternatives.push_back(null);
    if (cancelled)
      wake_waiter(descriptor);
  endfunction

  function automatic void dedupe_candidates(input hsb_tb_block block);
    hsb_tb_chain bases [$];
    bit helds [$];
    bit found;
    foreach (block.base[k]) begin
      found = 0;
      foreach (bases[i])
        if (bases[i] == block.base[k] && helds[i] == block.held[k])
          found = 1;
      if (!found) begin
        bases.push_back(block.base[k]);
        helds.push_back(block.held[k]);
      end
    end
    block.base = bases;
    block.held = helds;
  endfunction

  function automatic void on_prepare(input int index, input int lane, input hsb_tb_block block);
    hsb_tb_descriptor descriptor;
    descriptor = descriptors[index];
    if (block == null) begin
      block = new(next_serial++, lane, index, 0, 2);
    end
    if (descriptor.user != null && descriptor.user != block)
      report_error($sformatf("bench sent PREPARE for descriptor %0d while %s holds it", index, descriptor.user.name()));
    if (prepares_queued[lane] > 0)
      prepares_queued[lane]--;
    block.prepare_cycle = cycle;
    descriptor.user = block;
    descriptor.last_lane = lane;
    cancelled_entry[index] = null;
    if (descriptor.writer != null && descriptor.writer.finalized && !descriptor.writer.released) begin
      block.prepare_pm_held = 1;
      descriptor.held_prepare = block;
    end
    form_candidates(block, descriptor);
    if (prepared[lane].size() >= 4) begin
      block.prepare_held = 1;
      prepare_waiting[lane].push_back(block);
    end else begin
      block.prepared = 1;
      prepared[lane].push_back(block);
    end
  endfunction

  function automatic void on_message(input logic [31:0] message, input hsb_tb_block block);
    int index;
    index = int'(message[11:0]);
    if (trace_model)
      $display("TRACE cycle %0d: message %h (type %0d descriptor %0d), %s, busy with %s", cycle, message,
               message[31:28], index, descriptors[index].holds_chain() ? "chain" : "no chain",
               descriptors[index].user == null ? "nothing" : descriptors[index].user.name());
    if (pending_messages[index] > 0)
      pending_messages[index]--;
    if (int'(message[31:28]) == MSG_ACK && pending_acks[index] > 0)
      pending_acks[index]--;
    case (int'(message[31:28]))
      MSG_ACK: on_ack(index);
      MSG_NACK: ;
      MSG_PREPARE: on_prepare(index, int'(message[25:24]), block);
      default: begin
        unknown_messages++;
        irq_message = 1;
      end
    endcase
  endfunction

  function automatic void queue_message(input int kind, input int index, input int lane, input hsb_tb_block block);
    logic [31:0] message;
    message = '0;
    message[31:28] = 4'(kind);
    message[27:26] = 2'(stream_below(5, 4));
    message[25:24] = 2'(lane);
    message[23:12] = 12'(stream_below(5, 4096));
    message[11:0] = 12'(index);
    message_queue.push_back(message);
    message_block.push_back(block);
    if (index >= 0 && index < DESCRIPTOR_COUNT) begin
      pending_messages[index]++;
      if (kind == MSG_ACK) begin
        pending_acks[index]++;
        descriptors[index].acknowledged = 1;
      end
    end
  endfunction

  // decoder side
  function automatic void check_beat(input int lane);
    hsb_tb_block block;
    int beat;
    longint accepted;
    logic [127:0] seen;
    logic [127:0] expected;
    logic [127:0] first_expected;
    int keep [];
    int match_count;
    int stored;
    int latency;

    if (flight_block[lane].size() == 0) begin
      report_error($sformatf("lane %0d delivered a beat that was never sent (tag %h first %0d last %0d)", lane,
                             decoder_tag[13 * lane +: 13], decoder_first[lane], decoder_last[lane]));
      return;
    end
    block = flight_block[lane].pop_front();
    beat = flight_beat[lane].pop_front();
    accepted = flight_cycle[lane].pop_front();
    seen = decoder_llr[128 * lane +: 128];
    latency = int'(cycle - accepted);
    if (latency > block.worst_latency)
      block.worst_latency = latency;
    if (beat == 0)
      block.first_out = cycle;
    block.last_out = cycle;

    if (decoder_tag[13 * lane +: 13] !== block.tag() ||
        decoder_first[lane] !== (!block.lone && beat == 0) ||
        decoder_last[lane] !== (block.lone ? block.lone_last : beat == block.beats - 1))
      block.mismatches++;
    if (block.mismatches > 0 && block.mismatches <= 3 && (decoder_tag[13 * lane +: 13] !== block.tag() ||
        decoder_first[lane] !== (!block.lone && beat == 0) ||
        decoder_last[lane] !== (block.lone ? block.lone_last : beat == block.beats - 1)))
      report_error($sformatf("lane %0d beat %0d of %s: tag %h first %0d last %0d, expected tag %h first %0d last %0d",
                             lane, beat, block.name(), decoder_tag[13 * lane +: 13], decoder_first[lane],
                             decoder_last[lane], block.tag(), !block.lone && beat == 0,
                             block.lone ? block.lone_last : beat == block.beats - 1));

    if (block.lone) begin
      expected = block.beat_data(0);
      if (seen !== expected)
        report_error($sformatf("lane %0d %s: LLRs %s, expected %s (no stored LLRs outside a block)", lane,
                               block.name(), hex128(seen), hex128(expected)));
      block.finalized = 1;
      outstanding_blocks--;
      return;
    end

    // new data goes on while its descriptor is busy elsewhere, and only its last beat waits
    if (block.base.size() == 0 && block.new_data && beat < block.beats - 1) begin
      expected = block.beat_data(beat);
      if (seen !== expected) begin
        block.mismatches++;
        if (block.mismatches <= 3)
          report_error($sformatf("lane %0d beat %0d of %s: LLRs %s, expected %s (new data, descriptor busy)", lane,
                                 beat, block.name(), hex128(seen), hex128(expected)));
      end
      for (int i = 0; i < 16; i++)
        block.delivered[16 * beat + i] = seen[8 * i +: 8];
      return;
    end

    if (block.base.size() == 0) begin
      report_error($sformatf("lane %0d delivered beat %0d of %s before the bench released its descriptor", lane, beat,
                             block.name()));
      add_candidate(block, null, 0);
    end

    keep = new[block.base.size()];
    match_count = 0;
    for (int k = 0; k < block.base.size(); k++) begin
      for (int i = 0; i < 16; i++) begin
        stored = (block.new_data || block.base[k] == null) ? 0 : block.base[k].stored_llr(16 * beat + i);
        expected[8 * i +: 8] = 8'(saturate(int'(block.llr[16 * beat + i]) + stored));
      end
      if (k == 0)
        first_expected = expected;
      if (seen === expected)
        keep[match_count++] = k;
    end
    if (match_count == 0) begin
      block.mismatches++;
      if (block.mismatches <= 3)
        report_error($sformatf("lane %0d beat %0d of %s: LLRs %s, expected %s (new %s, %s)", lane, beat, block.name(),
                               hex128(seen), hex128(first_expected), hex128(block.beat_data(beat)),
                               block.base[0] == null || block.new_data ? "no stored LLRs" :
                               $sformatf("stored chain of block #%0d", block.base[0].serial)));
      keep = new[1];
      keep[0] = 0;
      match_count = 1;
    end
    if (match_count < block.base.size()) begin
      keep = new[match_count](keep);
      narrow_candidates(block, keep);
    end
    block.acquired = 1;
    for (int i = 0; i < 16; i++)
      block.delivered[16 * beat + i] = seen[8 * i +: 8];

    if (beat == 0 && block.ack_when_first_out)
      queue_message(MSG_ACK, block.descriptor, 0, null);
    if (beat == block.beats - 1)
      finalize(block);
  endfunction

  function automatic void finalize(input hsb_tb_block block);
    hsb_tb_descriptor descriptor;
    hsb_tb_chain posts [$];
    hsb_tb_chain post;
    hsb_tb_chain at_release;
    bit found;
    int duplicates_low;
    int duplicates_high;
    int duplicates;
    int held;

    descriptor = descriptors[block.descriptor];
    block.finalized = 1;
    if (block.mismatches > 3)
      report_error($sformatf("lane %0d %s: %0d of its beats differ", block.lane, block.name(), block.mismatches));
    if (block.raced)
      $display("INFO %s was combined with %s; %s", block.name(), block.base[0] == null || block.new_data ?
               "no stored LLRs" : $sformatf("the chain of block #%0d", block.base[0].serial),
               block.base.size() > 1 ? "the ACK order is still open" :
               block.held[0] || block.held_acks > 0 ? "its ACK was held until the release" :
               "its ACK came before the descriptor read");
    if (block.predicted_stored) begin
      block.result.build(block.delivered, block.beats, block.width_max);
      check_early_writes(block);
    end
    if (trace_model)
      $display("TRACE cycle %0d: %s delivered, %s, %0d candidates, %0d held ACKs, first accepted %0d", cycle,
               block.name(), block.predicted_stored ? $sformatf("%0d pages", block.result.page_count) : "not stored",
               block.base.size(), block.held_acks, block.first_accept);

    duplicates_low = 1000000;
    duplicates_high = 0;
    foreach (block.base[k]) begin
      held = block.held[k] + block.held_acks;
      if (block.predicted_stored)
        at_release = block.result;
      else if (block.new_data)
        at_release = null;
      else
        at_release = block.base[k];
      post = held > 0 ? null : at_release;
      duplicates = held - ((held > 0 && at_release != null) ? 1 : 0);
      if (duplicates < duplicates_low)
        duplicates_low = duplicates;
      if (duplicates > duplicates_high)
        duplicates_high = duplicates;
      found = 0;
      foreach (posts[i])
        if (posts[i] == post)
          found = 1;
      if (!found)
        posts.push_back(post);
    end
    if (duplicates_high > 0) begin
      duplicate_acks_min += duplicates_low;
      duplicate_acks_max += duplicates_high;
      if (duplicates_low > 0)
        irq_message = 1;
      else
        irq_message_maybe = 1;
    end
    descriptor.alternatives = posts;
    if (descriptor.user == block)
      descriptor.user = null;

    blocks_done[block.lane]++;
    if (block.release_claim)
      claimed[block.descriptor] = 0;
    if (!block.predicted_stored) begin
      unstored_count++;
      irq_unstored = 1;
    end
    if (block.ack_when_final)
      queue_message(MSG_ACK, block.descriptor, 0, null);
    if (block.nack_when_final)
      queue_message(MSG_NACK, block.descriptor, 0, null);
    if (block.then_prepare != null)
      send_prepare(block.then_prepare);
    try_release(block);
    wake_waiter(descriptor);
  endfunction

  function automatic void try_release(input hsb_tb_block block);
    hsb_tb_descriptor descriptor;
    if (block.released || !block.finalized)
      return;
    if (block.predicted_stored && !(block.writes_complete && lane_response_count[block.lane] >= block.last_write_number))
      return;
    if (trace_model)
      $display("TRACE cycle %0d: %s released", cycle, block.name());
    block.released = 1;
    outstanding_blocks--;
    descriptor = descriptors[block.descriptor];
    if (descriptor.writer == block && descriptor.held_prepare != null) begin
      descriptor.held_prepare.prepare_pm_held = 0;
      descriptor.held_prepare = null;
    end
    if (block.predicted_stored) begin
      check_chain_complete(block);
      inflight_reservations--;
      note_change(RESERVE_PAGES);
      block.touched.push_back(block.result);
      block.result.counted = 1;
      count_chain(block.result, 1);
    end
    chain_states_after(block, descriptor);
  endfunction

  // write-back
  function automatic void check_line(input hsb_tb_block block, input int chain_line, input logic [511:0] data,
                                     input int page, input int line);
    hsb_tb_chain chain;
    chain = block.result;
    if (chain_line >= chain.line_count) begin
      report_error($sformatf("lane %0d %s: write to page %0d line %0d is chain line %0d, past its %0d lines",
                             block.lane, block.name(), page, line, chain_line, chain.line_count));
      return;
    end
    if (chain.line_written[chain_line])
      report_error($sformatf("lane %0d %s: chain line %0d written twice", block.lane, block.name(), chain_line));
    chain.line_written[chain_line] = 1;
    if (((data ^ chain.lines[chain_line]) & chain.line_mask[chain_line]) != '0)
      block.line_errors++;
    if (((data ^ chain.lines[chain_line]) & chain.line_mask[chain_line]) != '0 && block.line_errors <= 3)
      report_error($sformatf("lane %0d %s: %s line %0d (page %0d line %0d) written as %h, expected %h", block.lane,
                             block.name(), chain_line % 16 == 0 ? "header" : "data", chain_line, page, line, data,
                             chain.lines[chain_line] & chain.line_mask[chain_line]));
  endfunction

  function automatic void check_early_writes(input hsb_tb_block block);
    hsb_tb_chain chain;
    logic [511:0] lines_seen [$];
    int chain_lines [$];
    chain = block.result;
    chain.line_written = new[chain.line_count];
    if (early_data.exists(block.serial)) begin
      lines_seen = early_data[block.serial];
      chain_lines = early_line[block.serial];
      foreach (lines_seen[i])
        check_line(block, chain_lines[i], lines_seen[i], chain.pages[chain_lines[i] / 32], chain_lines[i] % 32);
      early_data.delete(block.serial);
      early_line.delete(block.serial);
    end
    if (block.header_count >= 0 && block.header_count != chain.line_count)
      report_error($sformatf("lane %0d %s: header marks the end after %0d lines, expected %0d", block.lane,
                             block.name(), block.header_count, chain.line_count));
    if (block.writes > chain.line_count)
      report_error($sformatf("lane %0d %s: %0d lines written, expected %0d", block.lane, block.name(), block.writes,
                             chain.line_count));
    if (!block.writes_complete && block.writes == chain.line_count)
      complete_writes(block);
  endfunction

  function automatic void complete_writes(input hsb_tb_block block);
    hsb_tb_chain chain;
    chain = block.result;
    block.writes_complete = 1;
    block.last_write_number = lane_write_count[block.lane];
    if (writing[block.lane].size() > 0 && writing[block.lane][0] == block)
      void'(writing[block.lane].pop_front());
    releasing[block.lane].push_back(block);
  endfunction

  function automatic void check_chain_complete(input hsb_tb_block block);
    hsb_tb_chain chain;
    chain = block.result;
    if (block.line_errors > 3)
      report_error($sformatf("lane %0d %s: %0d of its lines differ", block.lane, block.name(), block.line_errors));
    if (chain.pages.size() != chain.page_count)
      report_error($sformatf("lane %0d %s: %0d pages used, expected %0d", block.lane, block.name(),
                             chain.pages.size(), chain.page_count));
    foreach (chain.line_written[i])
      if (!chain.line_written[i])
        report_error($sformatf("lane %0d %s: chain line %0d never written", block.lane, block.name(), i));
  endfunction

  function automatic void on_write(input int lane, input logic [39:0] addr, input logic [511:0] data);
    hsb_tb_block block;
    hsb_tb_chain chain;
    hsb_tb_chain owner;
    int page;
    int line;
    int index;
    int chain_line;
    int unit;

    lane_write_count[lane]++;
    writes_outstanding[lane]++;
    write_lines_total++;
    if (addr[39:23] != base_setting)
      report_error($sformatf("lane %0d writes %h outside the page region of BASE %h", lane, addr, base_setting));
    page = int'(addr[22:11]);
    line = int'(addr[10:6]);

    while (writing[lane].size() > 0 && writing[lane][0].activated && !writing[lane][0].predicted_stored)
      void'(writing[lane].pop_front());
    if (writing[lane].size() == 0) begin
      report_error($sformatf("lane %0d writes page %0d line %0d with no stored block in progress", lane, page, line));
      return;
    end
    block = writing[lane][0];
    if (!block.activated) begin
      report_error($sformatf("lane %0d writes page %0d line %0d for %s, whose descriptor is still busy", lane, page,
                             line, block.name()));
      return;
    end
    chain = block.result;

    index = chain.page_index(page);
    if (index < 0) begin
      owner = page_owner[page];
      if (owner != null)
        pages_reused++;
      if (owner != null && owner != chain) begin
        if (owner.state == CHAIN_LIVE)
          report_error($sformatf("lane %0d writes page %0d for %s while the page belongs to the live chain of descriptor %0d (block #%0d)",
                                 lane, page, block.name(), owner.descriptor, owner.serial));
        else if (owner.state == CHAIN_MAYBE) begin
          owner.conflict_cycles.push_back(cycle);
          owner.conflict_pages.push_back(page);
          owner.conflict_lanes.push_back(lane);
        end
      end
      page_owner[page] = chain;
      chain.pages.push_back(page);
      index = chain.pages.size() - 1;
    end
    chain_line = 32 * index + line;
    block.writes++;

    if (line == 0 || line == 16) begin
      unit = chain_line / 16;
      for (int j = 0; j < 15; j++)
        if (block.header_count < 0 && data[34 * j + 33])
          block.header_count = 15 * unit + j + 1 + unit + 1;
    end

    if (chain.built) begin
      check_line(block, chain_line, data, page, line);
      if (block.writes == chain.line_count)
        complete_writes(block);
    end else begin
      early_data[block.serial].push_back(data);
      early_line[block.serial].push_back(chain_line);
      if (block.header_count > 0 && block.writes == block.header_count)
        complete_writes(block);
    end
  endfunction

  function automatic void on_write_response(input int lane);
    hsb_tb_block block;
    if (writes_outstanding[lane] == 0)
      return;
    writes_outstanding[lane]--;
    lane_response_count[lane]++;
    while (releasing[lane].size() > 0 && lane_response_count[lane] >= releasing[lane][0].last_write_number) begin
      block = releasing[lane].pop_front();
      try_release(block);
    end
  endfunction

  function automatic void on_read_request(input int lane, input logic [39:0] addr, input int length);
    hsb_tb_chain owner;
    hsb_tb_descriptor descriptor;
    hsb_tb_block block;
    int page;
    int line;
    int index;
    read_beats_outstanding[lane] += length;
    if (lane < 4 && burst_addr[lane].size() > 1)
      report_error($sformatf("lane %0d issued a read burst at %h while %0d of its beats were still outstanding", lane,
                             addr, read_beats_outstanding[lane] - length));
    if (addr[39:23] != base_setting)
      report_error($sformatf("lane %0d reads %h outside the page region of BASE %h", lane, addr, base_setting));
    page = int'(addr[22:11]);
    line = int'(addr[10:6]);
    owner = page_owner[page];
    if (owner == null) begin
      report_error($sformatf("lane %0d reads page %0d line %0d, which no block has written", lane, page, line));
      return;
    end

    // the release may wait for the walk to end, so a freed page may still be read until another block takes it
    if (owner.state == CHAIN_FREE)
      return;
    descriptor = descriptors[owner.descriptor];
    if (descriptor.last_lane != lane)
      report_error($sformatf("lane %0d reads page %0d of the chain of descriptor %0d, which was last given to lane %0d",
                             lane, page, owner.descriptor, descriptor.last_lane));
    index = owner.page_index(page);
    if (owner.built && 32 * index + line + length > owner.line_count)
      report_error($sformatf("lane %0d reads %0d lines from chain line %0d of descriptor %0d, past its %0d lines", lane,
                             length, 32 * index + line, owner.descriptor, owner.line_count));
    block = descriptor.user;
    if (block != null && block.lane == lane && !block.acquired)
      resolve_by_read(block, owner);
  endfunction

  // prefetch fill
  function automatic void track_read(input int lane, input logic [39:0] addr, input int length);
    hsb_tb_chain owner;
    hsb_tb_block block;
    int index;
    owner = page_owner[int'(addr[22:11])];
    index = owner == null ? -1 : owner.descriptor;
    block = null;
    if (index >= 0 && descriptors[index].user != null && descriptors[index].user.lane == lane)
      block = descriptors[index].user;

    // a read of a cancelled prefetch may pass the cancel on its way, but the chain that an ACK freed is never read
    // once the cancel has had time to reach the lane, and a dropped PREPARE never reaches it
    if (block == null && index >= 0 && cancelled_entry[index] != null && cancelled_entry[index].lane == lane) begin
      if (cancelled_entry[index].dropped)
        report_error($sformatf("lane %0d reads page %0d of the chain of descriptor %0d, whose PREPARE the ACK at cycle %0d dropped",
                               lane, int'(addr[22:11]), index, cancelled_entry[index].cancel_cycle));
      else if (cancelled_entry[index].cancel_by_ack && owner.state == CHAIN_FREE &&
               cycle > cancelled_entry[index].cancel_cycle + CANCEL_BOUND)
        report_error($sformatf("lane %0d reads page %0d of the chain of descriptor %0d %0d cycles after the ACK that cancelled its prefetch",
                               lane, int'(addr[22:11]), index, cycle - cancelled_entry[index].cancel_cycle));
      if (cycle <= cancelled_entry[index].cancel_cycle + CANCEL_BOUND)
        block = cancelled_entry[index];
    end
    if (trace_model)
      $display("TRACE cycle %0d: lane %0d reads %0d lines at page %0d line %0d, chain of block #%0d (descriptor %0d, %s), for %s",
               cycle, lane, length, int'(addr[22:11]), int'(addr[10:6]), owner == null ? -1 : owner.serial, index,
               owner == null ? "none" : owner.state == CHAIN_LIVE ? "live" : owner.state == CHAIN_FREE ? "free" : "maybe",
               block == null ? "nothing" : block.name());
    if (block != null) begin
      block.lines_read += length;
      if (owner.built)
        block.walk_lines = owner.line_count;
    end
    if (index >= 0) begin
      read_request_cycle[index].push_back(cycle);
      read_request_lane[index].push_back(lane);
    end
    burst_addr[lane].push_back(addr);
    burst_beats[lane].push_back(length);
    burst_sent[lane].push_back(0);
    burst_descriptor[lane].push_back(index);
    burst_block[lane].push_back(block);
  endfunction

  function automatic void take_read_beat(input int lane, input logic [511:0] data);
    logic [39:0] addr;
    if (burst_addr[lane].size() == 0)
      return;
    addr = burst_addr[lane][0] + 40'(64 * burst_sent[lane][0]);
    if (burst_descriptor[lane][0] >= 0) begin
      last_read_beat[burst_descriptor[lane][0]] = cycle;
      if (read_beats_seen.exists(burst_descriptor[lane][0]))
        read_beats_seen[burst_descriptor[lane][0]]++;
      else
        read_beats_seen[burst_descriptor[lane][0]] = 1;
    end

    // line 0 of each unit is its header line, which goes to the header buffer
    if (addr[9:6] != 0) begin
      fill_cycle[lane].push_back(cycle);
      fill_data[lane].push_back(data);
      fill_block[lane].push_back(burst_block[lane][0]);
    end
    burst_sent[lane][0]++;
    if (burst_sent[lane][0] == burst_beats[lane][0]) begin
      void'(burst_addr[lane].pop_front());
      void'(burst_beats[lane].pop_front());
      void'(burst_sent[lane].pop_front());
      void'(burst_descriptor[lane].pop_front());
      void'(burst_block[lane].pop_front());
    end
  endfunction

  // a prepared entry taken over by its block
  function automatic void retarget_reads(input int lane, input hsb_tb_block from, input hsb_tb_block to);
    foreach (burst_block[lane][i])
      if (burst_block[lane][i] == from)
        burst_block[lane][i] = to;
    foreach (fill_block[lane][i])
      if (fill_block[lane][i] == from)
        fill_block[lane][i] = to;
  endfunction

  function automatic bit descriptor_reads_pending(input int index);
    for (int lane = 0; lane < 4; lane++)
      foreach (burst_descriptor[lane][i])
        if (burst_descriptor[lane][i] == index)
          return 1;
    return 0;
  endfunction

  // lines past the end of a block already taken may be dropped unwritten, but the beats of a cancelled walk are
  // written like any others
  function automatic bit fill_optional(input hsb_tb_block block);
    return block != null && !block.cancelled && block.accepted == block.beats;
  endfunction

  function automatic void allow_close(input hsb_tb_block entry, input int lane);
    close_entry[lane].push_back(entry);
    close_after[lane].push_back(cycle);
  endfunction

  // a write that matches no beat may close a walk cancelled on that lane before it
  function automatic bit take_close(input int lane);
    int open;
    open = 0;
    foreach (close_after[lane][i])
      if (close_after[lane][i] < cycle)
        open++;
    if (closes_seen[lane] >= open)
      return 0;
    closes_seen[lane]++;
    return 1;
  endfunction

  function automatic void pop_fill(input int lane, input int position);
    fill_cycle[lane].delete(position);
    fill_data[lane].delete(position);
    fill_block[lane].delete(position);
  endfunction

  function automatic void fill_fault(input string message);
    fill_faults++;
    if (fill_faults <= 5)
      report_error(message);
    else
      errors++;
  endfunction

  function automatic int path_lane(input string path);
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 5) == "u_lane" && path[i + 6] >= 8'h30 && path[i + 6] <= 8'h33)
        return int'(path[i + 6]) - 8'h30;
    return -1;
  endfunction

  // every write of a lane's four macros in one edge is one line, the macros in the order of their names
  function automatic void take_fill_writes();
    string path;
    logic [7:0] address;
    logic [127:0] word;
    string paths [4][$];
    logic [127:0] words [4][$];
    logic [7:0] addresses [4][$];
    logic [511:0] line;
    int lane;
    int place;

    // a netlist may write its buffers from its start state, before reset has acted
    if (!rst_n || !core_ready_seen) begin
      fakeram_256x128_writes::paths.delete();
      fakeram_256x128_writes::addresses.delete();
      fakeram_256x128_writes::words.delete();
      return;
    end

    while (fakeram_256x128_writes::paths.size() > 0) begin
      path = fakeram_256x128_writes::paths.pop_front();
      address = fakeram_256x128_writes::addresses.pop_front();
      word = fakeram_256x128_writes::words.pop_front();
      lane = path_lane(path);
      if (lane < 0) begin
        fill_fault($sformatf("prefetch buffer write from %s at cycle %0d belongs to no lane", path, cycle));
        continue;
      end
      place = 0;
      while (place < paths[lane].size() && paths[lane][place] < path)
        place++;
      paths[lane].insert(place, path);
      words[lane].insert(place, word);
      addresses[lane].insert(place, address);
    end

    for (lane = 0; lane < 4; lane++) begin
      if (paths[lane].size() == 0)
        continue;
      if (paths[lane].size() != 4) begin
        fill_fault($sformatf("lane %0d wrote %0d prefetch buffer macros at cycle %0d, expected 4 (first %s)", lane,
                             paths[lane].size(), cycle, paths[lane][0]));
        continue;
      end
      for (int k = 1; k < 4; k++)
        if (paths[lane][k] == paths[lane][k - 1] || addresses[lane][k] != addresses[lane][0])
          fill_fault($sformatf("lane %0d prefetch buffer write at cycle %0d: macros %s and %s at addresses %0d and %0d",
                               lane, cycle, paths[lane][k - 1], paths[lane][k], addresses[lane][k - 1],
                               addresses[lane][k]));
      line = {words[lane][3], words[lane][2], words[lane][1], words[lane][0]};
      pair_fill(lane, line);
    end
  endfunction

  function automatic void pair_fill(input int lane, input logic [511:0] line);
    int match;
    int latency;
    match = -1;
    for (int i = 0; i < fill_data[lane].size() && match < 0; i++)
      if (fill_data[lane][i] === line)
        match = i;
    if (match < 0) begin
      if (take_close(lane))
        $display("INFO cycle %0d: lane %0d closes a cancelled walk with a line of its own (%0d so far)", cycle, lane,
                 closes_seen[lane]);
      else
        fill_fault($sformatf("lane %0d wrote a prefetch buffer line at cycle %0d that matches none of its %0d data beats waiting, with %0d of its %0d cancelled walks closed",
                             lane, cycle, fill_data[lane].size(), closes_seen[lane], close_after[lane].size()));
      return;
    end

    // the edge that takes the beat at the pins counts, as the first of the four stages of the plain path
    latency = int'(cycle - fill_cycle[lane][match]) + 1;
    fill_lines++;
    fill_histogram[latency < 15 ? latency : 15]++;
    if (latency > fill_worst)
      fill_worst = latency;
    if (latency > FILL_BOUND) begin
      fill_late++;
      fill_fault($sformatf("lane %0d data beat taken at the pins at cycle %0d reached the prefetch buffer at cycle %0d, %0d cycles, above %0d",
                           lane, fill_cycle[lane][match], cycle, latency, FILL_BOUND));
    end
    pop_fill(lane, match);
  endfunction

  // a beat still unwritten this long after the pins is never written
  function automatic void expire_fill();
    for (int lane = 0; lane < 4; lane++)
      while (fill_cycle[lane].size() > 0 && cycle - fill_cycle[lane][0] >= FILL_HORIZON) begin
        if (fill_optional(fill_block[lane][0]))
          fill_dropped++;
        else
          fill_fault($sformatf("lane %0d never wrote the data beat taken at the pins at cycle %0d%s", lane,
                               fill_cycle[lane][0], fill_block[lane][0] == null ? "" :
                               $sformatf(" for %s", fill_block[lane][0].name())));
        pop_fill(lane, 0);
      end
  endfunction

  always @(negedge clk)
    if (!direct_ports) begin
      take_fill_writes();
      if (rst_n && core_ready_seen)
        expire_fill();
    end

  // a walk cut between its first and its last read is closed by exactly one line of the prefetcher's own
  function automatic void check_fill_done();
    int cut;
    int read;
    for (int lane = 0; lane < 4; lane++) begin
      while (fill_cycle[lane].size() > 0) begin
        if (!fill_optional(fill_block[lane][0]))
          fill_fault($sformatf("lane %0d never wrote the data beat taken at the pins at cycle %0d", lane,
                               fill_cycle[lane][0]));
        pop_fill(lane, 0);
      end
      cut = 0;
      foreach (close_entry[lane][i]) begin
        read = close_entry[lane][i].lines_before_start >= 0 ? close_entry[lane][i].lines_before_start :
               close_entry[lane][i].lines_read;
        if (close_entry[lane][i].cancelled && read > 0 && read < close_entry[lane][i].walk_lines)
          cut++;
      end
      if (closes_seen[lane] < cut)
        fill_fault($sformatf("lane %0d closed %0d cancelled walks with a line of its own, but %0d of them were cut after their first read",
                             lane, closes_seen[lane], cut));
      if (close_after[lane].size() > 0)
        $display("INFO lane %0d: %0d walks cancelled, %0d cut after their first read, %0d closed by a line of its own",
                 lane, close_after[lane].size(), cut, closes_seen[lane]);
    end
  endfunction

  function automatic void report_fill();
    string histogram;
    histogram = "";
    for (int i = 0; i < 16; i++)
      if (fill_histogram[i] > 0)
        histogram = {histogram, $sformatf(" %0d:%0d", i, fill_histogram[i])};
    $display("INFO prefetch fill: %0d data lines, %0d dropped unwritten, worst %0d cycles, %0d above %0d, cycles:%s",
             fill_lines, fill_dropped, fill_worst, fill_late, FILL_BOUND, histogram);
    if (fill_faults > 5)
      report_error($sformatf("%0d prefetch fill faults in all, the first 5 shown", fill_faults));
  endfunction

  // every core output comes from a register, so none may move between rising edges of clk
  wire [1276:0] core_outputs = {decoder_valid, decoder_llr, decoder_first, decoder_last, decoder_tag, demap_ready,
                                feedback_ready, axi_arvalid, axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst,
                                axi_rready, axi_awvalid, axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst,
                                axi_wvalid, axi_wdata, axi_wstrb, axi_wlast, axi_bready};
  logic [1276:0] outputs_at_fall = '0;
  logic reset_at_fall = 0;
  bit stability_reported = 0;

  always @(negedge clk) begin
    outputs_at_fall = core_outputs;
    reset_at_fall = rst_n;
  end

  function automatic void check_stable();
    if (stability_reported || !rst_n || !reset_at_fall || reset_release_cycle < 0 || reset_low_cycles != 0)
      return;
    if (core_outputs !== outputs_at_fall) begin
      stability_reported = 1;
      report_error($sformatf("core outputs changed between rising edges of clk (bits %h)",
                             core_outputs ^ outputs_at_fall));
    end
  endfunction

  // per-cycle bench process
  `include "hsb_tb_repairs.svh"

  always @(posedge clk) begin
    check_stable();
    cycle++;

    if (!rst_n)
      reset_low_cycles++;
    else
      reset_low_cycles = 0;
    if (reset_low_cycles == RESET_SETTLE)
      flush_after_reset();

    if (memory_errors != reported_memory_errors) begin
      reported_memory_errors = memory_errors;
      report_error("AXI protocol check failed (see above)");
    end

    if (reset_low_cycles >= RESET_SETTLE) begin
      if (!reset_port_reported &&
          (decoder_valid !== 4'b0 || demap_ready !== 4'b0 || feedback_ready !== 1'b0 || axi_arvalid !== 1'b0 ||
           axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_rready !== 1'b0 || axi_bready !== 1'b0)) begin
        reset_port_reported = 1;
        report_error($sformatf("core in reset but decoder_valid %b demap_ready %b feedback_ready %b AR/AW/W valid %b%b%b RREADY %b BREADY %b",
                               decoder_valid, demap_ready, feedback_ready, axi_arvalid, axi_awvalid, axi_wvalid,
                               axi_rready, axi_bready));
      end
    end else if (rst_n && reset_release_cycle >= 0 && first_port_activity < 0) begin
      if (decoder_valid != 0 || demap_ready != 0 || feedback_ready || axi_arvalid || axi_awvalid || axi_wvalid)
        first_port_activity = cycle;
    end
    if (reset_low_cycles == 1)
      reset_port_reported = 0;
    if (rst_n && core_ready_seen && (axi_rready !== 1'b1 || axi_bready !== 1'b1) && !ready_port_reported) begin
      ready_port_reported = 1;
      report_error($sformatf("RREADY %b BREADY %b while the core is out of reset", axi_rready, axi_bready));
    end

    if (rst_n && reset_low_cycles == 0 && reset_release_cycle >= 0 && !direct_ports) begin
      for (int lane = 0; lane < 4; lane++)
        if (decoder_valid[lane] && decoder_ready[lane]) begin
          check_beat(lane);
          last_progress = cycle;
        end

      for (int lane = 0; lane < 4; lane++)
        if (demap_valid[lane] && demap_ready[lane])
          on_demap_accept(lane);

      if (feedback_valid && feedback_ready) begin
        on_message(feedback_msg, feedback_block);
        void'(message_queue.pop_front());
        void'(message_block.pop_front());
        feedback_block = null;
        last_progress = cycle;
      end

      if (axi_arvalid && axi_arready) begin
        if (axi_arid < 4)
          track_read(int'(axi_arid), axi_araddr, int'(axi_arlen) + 1);
        on_read_request(int'(axi_arid), axi_araddr, int'(axi_arlen) + 1);
      end
      if (axi_rvalid && axi_rready) begin
        if (axi_rid < 4 && read_beats_outstanding[axi_rid] > 0)
          read_beats_outstanding[axi_rid]--;
        if (axi_rid < 4)
          take_read_beat(int'(axi_rid), axi_rdata);
        if (axi_rresp != 0) begin
          axi_error_events++;
          irq_axi = 1;
        end
        last_progress = cycle;
      end
      if (commit_valid && commit_id < 4) begin
        on_write(int'(commit_id), commit_addr, commit_data);
        last_progress = cycle;
      end
      if (axi_bvalid && axi_bready && axi_bid < 4) begin
        if (axi_bresp != 0) begin
          axi_error_events++;
          irq_axi = 1;
        end
        on_write_response(int'(axi_bid));
      end
    end

    if (direct_ports)
      direct_step();
    else
      drive_inputs();

    if (cycle > cycle_limit) begin
      report_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      dump_state();
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle - last_progress > 20000) begin
      report_error($sformatf("watchdog: no progress for 20000 cycles in test %s", test_name));
      dump_state();
      $display("BENCH FAIL");
      $finish;
    end
  end

  function automatic void on_demap_accept(input int lane);
    hsb_tb_block block;
    block = lane_current[lane];
    if (block == null)
      return;
    flight_block[lane].push_back(block);
    flight_beat[lane].push_back(lane_beat[lane]);
    flight_cycle[lane].push_back(cycle);
    if (lane_beat[lane] == 0) begin
      block.first_accept = cycle;
      if (!block.lone) begin
        on_block_start(block);
        if (block.ack_when_accepted)
          queue_message(MSG_ACK, block.descriptor, 0, null);
      end
    end
    block.accepted++;
    block.last_accept = cycle;
    lane_driving[lane] = 0;
    lane_next_allowed[lane] = cycle + block.spacing;
    if (block.lone || block.accepted == block.beats)
      lane_current[lane] = null;
    last_progress = cycle;
  endfunction

  function automatic bit may_start(input hsb_tb_block block);
    hsb_tb_descriptor descriptor;
    if (cycle < block.not_before)
      return 0;
    if (block.lone)
      return 1;
    descriptor = descriptors[block.descriptor];
    if (block.skip_gate)
      return 1;
    if (descriptor.user != null && descriptor.user != block)
      return 0;
    if (descriptor.waiters_size() > 0)
      return 0;
    if (block.new_data && pending_acks[block.descriptor] > 0)
      return 0;
    if (block.prepare_pm_held)
      return 0;
    if (!block.race_ok && cycle - descriptor.ack_cycle < RACE_WINDOW)
      return 0;
    if (block.prepare_sent && !block.race_ok && !block.cancelled &&
        (!block.prepared || cycle < block.prepare_cycle + 32))
      return 0;
    return 1;
  endfunction

  function automatic void drive_inputs();
    hsb_tb_block block;
    bit drive;
    for (int lane = 0; lane < 4; lane++) begin
      if (!lane_driving[lane]) begin
        if (lane_current[lane] == null && lane_queue[lane].size() > 0 && !drivers_frozen && rst_n &&
            may_start(lane_queue[lane][0])) begin
          lane_current[lane] = lane_queue[lane].pop_front();
          lane_beat[lane] = 0;
        end
        block = lane_current[lane];
        drive = block != null && !drivers_frozen && cycle >= lane_next_allowed[lane] &&
                (demap_gap_percent == 0 || stream_below(lane, 100) >= demap_gap_percent);
        if (drive) begin
          lane_beat[lane] = block.lone ? 0 : block.accepted;
          lane_driving[lane] = 1;
          demap_valid[lane] <= 1'b1;
          demap_llr[128 * lane +: 128] <= block.beat_data(lane_beat[lane]);
          demap_first[lane] <= !block.lone && lane_beat[lane] == 0;
          demap_last[lane] <= block.lone ? block.lone_last : lane_beat[lane] == block.beats - 1;
          demap_tag[13 * lane +: 13] <= block.tag();
        end else begin
          demap_valid[lane] <= 1'b0;
        end
      end else if (drivers_frozen) begin
        lane_driving[lane] = 0;
        demap_valid[lane] <= 1'b0;
      end
      if (decoder_ready_percent >= 100)
        decoder_ready[lane] <= 1'b1;
      else
        decoder_ready[lane] <= stream_below(4, 100) < decoder_ready_percent;
    end

    if (!(feedback_valid && !feedback_ready) || drivers_frozen) begin
      if (message_queue.size() > 0 && !drivers_frozen && rst_n &&
          (feedback_gap_percent == 0 || stream_below(5, 100) >= feedback_gap_percent)) begin
        feedback_valid <= 1'b1;
        feedback_msg <= message_queue[0];
        feedback_block = message_block[0];
      end else begin
        feedback_valid <= 1'b0;
        feedback_block = null;
      end
    end
  endfunction

  function automatic void flush_after_reset();
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue[lane].delete();
      lane_current[lane] = null;
      lane_driving[lane] = 0;
      flight_block[lane].delete();
      flight_beat[lane].delete();
      flight_cycle[lane].delete();
      prepared[lane].delete();
      prepare_waiting[lane].delete();
      prepares_queued[lane] = 0;
      writing[lane].delete();
      releasing[lane].delete();
      read_beats_outstanding[lane] = 0;
      burst_addr[lane].delete();
      burst_beats[lane].delete();
      burst_sent[lane].delete();
      burst_descriptor[lane].delete();
      burst_block[lane].delete();
      fill_cycle[lane].delete();
      fill_data[lane].delete();
      fill_block[lane].delete();
      close_entry[lane].delete();
      close_after[lane].delete();
      closes_seen[lane] = 0;
      writes_outstanding[lane] = 0;
      lane_write_count[lane] = 0;
      lane_response_count[lane] = 0;
      blocks_done[lane] = 0;
    end
    message_queue.delete();
    message_block.delete();
    feedback_block = null;
    foreach (descriptors[i])
      descriptors[i] = new(i);
    foreach (page_owner[i])
      page_owner[i] = null;
    foreach (pending_messages[i])
      pending_messages[i] = 0;
    foreach (pending_acks[i])
      pending_acks[i] = 0;
    foreach (claimed[i])
      claimed[i] = 0;
    live_page_total = 0;
    maybe_page_total = 0;
    inflight_reservations = 0;
    recent_change_cycle.delete();
    recent_change_pages.delete();
    outstanding_blocks = 0;
    unstored_count = 0;
    unknown_messages = 0;
    duplicate_acks_min = 0;
    duplicate_acks_max = 0;
    irq_unstored = 0;
    irq_message = 0;
    irq_message_maybe = 0;
    irq_axi = 0;
    axi_error_events = 0;
    core_ready_seen = 0;
    first_port_activity = -1;
    activity_reported = 0;
    early_data.delete();
    early_line.delete();
    last_read_beat.delete();
    read_beats_seen.delete();
    read_request_cycle.delete();
    read_request_lane.delete();
    foreach (cancelled_entry[i])
      cancelled_entry[i] = null;
    fakeram_256x128_writes::paths.delete();
    fakeram_256x128_writes::addresses.delete();
    fakeram_256x128_writes::words.delete();
  endfunction

  function automatic void dump_state();
    for (int lane = 0; lane < 4; lane++) begin
      $display("  lane %0d: %0d queued, current %s, %0d beats in flight, %0d prepared, %0d writing, %0d releasing, %0d read beats out",
               lane, lane_queue[lane].size(), lane_current[lane] == null ? "none" : lane_current[lane].name(),
               flight_block[lane].size(), prepared[lane].size(), writing[lane].size(), releasing[lane].size(),
               read_beats_outstanding[lane]);
      if (flight_block[lane].size() > 0)
        $display("    oldest beat in flight: beat %0d of %s, accepted at cycle %0d", flight_beat[lane][0],
                 flight_block[lane][0].name(), flight_cycle[lane][0]);
      if (writing[lane].size() > 0)
        $display("    oldest write-back: %s, %0d lines seen", writing[lane][0].name(), writing[lane][0].writes);
    end
    $display("  %0d messages queued, memory %0d read beats and %0d writes outstanding, demap_ready %b decoder_valid %b",
             message_queue.size(), memory_reads_outstanding, memory_writes_outstanding, demap_ready, decoder_valid);
  endfunction

  // AHB master on hclk
  always @(posedge hclk) begin
    if (!hresetn) begin
      hresetn_low_edges++;
      if (hresetn_low_edges >= 4 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        report_error($sformatf("hresetn low but HREADYOUT %b HRESP %b", ahb_hreadyout, ahb_hresp));
    end else
      hresetn_low_edges = 0;
  end

  // one master process serves every access, so that its code is generated once
  task automatic ahb_sequence(input int count, input bit release_reset);
    ahb_request_count = count;
    ahb_request_release = release_reset;
    ahb_request_serial++;
    wait (ahb_done_serial == ahb_request_serial);
  endtask

  initial begin
    forever begin
      wait (ahb_request_serial != ahb_done_serial);
      ahb_master_run(ahb_request_count, ahb_request_release);
      ahb_done_serial = ahb_request_serial;
    end
  end

  // the master drives a little after each hclk edge and samples at the edge
  task automatic ahb_master_run(input int count, input bit release_reset);
    int issued;
    int data_index;
    bit error_first;
    logic sampled_ready;
    logic sampled_resp;
    logic [31:0] sampled_data;
    logic sampled_reset;
    issued = 0;
    data_index = -1;
    error_first = 0;
    @(posedge hclk);
    #(AHB_HOLD);
    if (release_reset)
      hresetn = 1'b1;
    forever begin
      if (issued < count) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = {20'(stream_below(6, 1 << 20)), ahb_list_offset[issued]};
        ahb_hwrite = ahb_list_write[issued];
        ahb_hsize = ahb_list_size[issued];
        ahb_hburst = 3'b000;
        ahb_hprot = 4'b0011;
      end else begin
        ahb_htrans = 2'b00;
        ahb_hsel = 1'(stream_below(6, 2));
        ahb_hwrite = 1'b0;
      end
      if (data_index >= 0 && ahb_list_write[data_index])
        ahb_hwdata = ahb_list_wdata[data_index];
      ahb_in_data_phase = data_index >= 0;
      @(posedge hclk);
      sampled_ready = ahb_hready;
      sampled_resp = ahb_hresp;
      sampled_data = ahb_hrdata;
      sampled_reset = hresetn;
      #(AHB_HOLD);
      if (!sampled_reset || !hresetn) begin
        if (data_index >= 0)
          ahb_list_status[data_index] = AHB_DROPPED;
        for (int i = issued; i < count; i++)
          ahb_list_status[i] = AHB_DROPPED;
        ahb_htrans = 2'b00;
        ahb_hsel = 1'b0;
        ahb_in_data_phase = 0;
        return;
      end
      if (sampled_ready) begin
        if (data_index >= 0) begin
          ahb_list_rdata[data_index] = sampled_data;
          ahb_list_status[data_index] = sampled_resp ? AHB_ERROR : AHB_OKAY;
          if (sampled_resp && !error_first)
            report_error($sformatf("AHB ERROR response to offset %h is not two cycles long",
                                   ahb_list_offset[data_index]));
        end else if (sampled_resp)
          report_error("AHB HRESP ERROR with no transfer in its data phase");
        error_first = 0;
        if (issued < count) begin
          ahb_list_cycle[issued] = cycle;
          data_index = issued;
          issued++;
        end else
          data_index = -1;
        if (issued == count && data_index < 0)
          break;
      end else begin
        if (data_index < 0)
          report_error("AHB HREADYOUT low with no transfer in its data phase");
        error_first = sampled_resp;
      end
    end
    ahb_htrans = 2'b00;
    ahb_hsel = 1'b0;
    ahb_in_data_phase = 0;
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] offset, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int status);
    ahb_list_offset[0] = offset;
    ahb_list_write[0] = write;
    ahb_list_wdata[0] = wdata;
    ahb_list_size[0] = 3'd2;
    ahb_sequence(1, 0);
    rdata = ahb_list_rdata[0];
    status = ahb_list_status[0];
    if (trace_ahb)
      $display("TRACE cycle %0d: AHB %s offset %h data %h status %0d", cycle, write ? "write" : "read", offset,
               write ? wdata : rdata, status);
    check_error_timing(0);
  endtask

  // ports must stay closed while the registers still answer ERROR
  function automatic void check_error_timing(input int index);
    if (ahb_list_status[index] == AHB_ERROR && first_port_activity >= 0 && !activity_reported &&
        first_port_activity + 24 < ahb_list_cycle[index]) begin
      activity_reported = 1;
      report_error($sformatf("a core port was ready or valid at cycle %0d while an AHB access at cycle %0d got ERROR",
                             first_port_activity, ahb_list_cycle[index]));
    end
  endfunction

  task automatic register_write(input logic [11:0] offset, input logic [31:0] data);
    logic [31:0] unused;
    int status;
    ahb_access(1, offset, data, unused, status);
    if (status != AHB_OKAY)
      report_error($sformatf("AHB write of %h to offset %h got %s", data, offset, status == AHB_ERROR ? "ERROR" : "dropped"));
  endtask

  task automatic register_read(input logic [11:0] offset, output logic [31:0] data);
    int status;
    ahb_access(0, offset, '0, data, status);
    if (status != AHB_OKAY)
      report_error($sformatf("AHB read of offset %h got %s", offset, status == AHB_ERROR ? "ERROR" : "dropped"));
  endtask

  task automatic register_expect(input logic [11:0] offset, input logic [31:0] expected, input string name);
    logic [31:0] data;
    register_read(offset, data);
    if (data !== expected)
      report_error($sformatf("register %s (offset %h) reads %h, expected %h", name, offset, data, expected));
  endtask

  // waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_final(input hsb_tb_block block);
    while (!block.finalized)
      @(negedge clk);
  endtask

  task automatic wait_released(input hsb_tb_block block);
    while (!block.released)
      @(negedge clk);
  endtask

  function automatic bit bench_idle();
    for (int lane = 0; lane < 4; lane++)
      if (lane_queue[lane].size() > 0 || lane_current[lane] != null || flight_block[lane].size() > 0 ||
          releasing[lane].size() > 0 || writes_outstanding[lane] > 0 || read_beats_outstanding[lane] > 0)
        return 0;
    return outstanding_blocks == 0 && message_queue.size() == 0 && !feedback_valid &&
           memory_reads_outstanding == 0 && memory_writes_outstanding == 0;
  endfunction

  task automatic drain();
    while (!bench_idle())
      @(negedge clk);
    wait_cycles(64);
  endtask

  // stimulus
  function automatic hsb_tb_block make_block(input int lane, input int index, input bit new_data, input int beats,
                                             input int profile);
    hsb_tb_block block;
    if (index < 0 || index >= DESCRIPTOR_COUNT)
      report_error($sformatf("bench asked for descriptor %0d", index));
    block = new(next_serial++, lane, index, new_data, beats);
    block.fill(seed, profile);
    return block;
  endfunction

  // the MAC sends no retransmission of a block it has acknowledged
  function automatic void queue_block(input hsb_tb_block block);
    if (!block.lone && !block.new_data && descriptors[block.descriptor].acknowledged)
      report_error($sformatf("bench queued %s after the ACK for its descriptor", block.name()));
    if (!block.lone && block.new_data)
      descriptors[block.descriptor].acknowledged = 0;
    lane_queue[block.lane].push_back(block);
    outstanding_blocks++;
  endfunction

  function automatic hsb_tb_block send_block(input int lane, input int index, input bit new_data, input int beats,
                                             input int profile);
    hsb_tb_block block;
    block = make_block(lane, index, new_data, beats, profile);
    queue_block(block);
    return block;
  endfunction

  function automatic void send_lone(input int lane, input bit last);
    hsb_tb_block block;
    block = new(next_serial++, lane, 0, 0, 1);
    block.fill(seed, PROFILE_MIXED);
    block.lone = 1;
    block.lone_last = last;
    block.lone_tag = 13'(stream_below(7, 1 << 13));
    queue_block(block);
  endfunction

  function automatic void send_prepare(input hsb_tb_block block);
    block.prepare_sent = 1;
    prepares_queued[block.lane]++;
    queue_message(MSG_PREPARE, block.descriptor, block.lane, block);
  endfunction

  // PREPARE for a descriptor with no block to follow on that lane
  function automatic hsb_tb_block send_prepare_only(input int lane, input int index);
    hsb_tb_block block;
    block = new(next_serial++, lane, index, 0, 2);
    send_prepare(block);
    return block;
  endfunction

  function automatic void send_ack(input int index);
    queue_message(MSG_ACK, index, 0, null);
  endfunction

  // register helpers
  task automatic set_control(input int width, input bit enable);
    width_setting = width;
    register_write(REG_CONTROL, {25'b0, 3'(width), 3'b0, enable});
    register_expect(REG_CONTROL, {25'b0, 3'(width), 3'b0, enable}, "CONTROL");
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    int status;
    longint deadline;
    deadline = reset_release_cycle + 300 + 48;
    forever begin
      ahb_access(0, REG_STATUS, '0, data, status);
      if (status == AHB_OKAY) begin
        if (data[0] !== 1'b1)
          report_error($sformatf("STATUS %h answers OKAY before ready", data));
        break;
      end
      if (status == AHB_ERROR && ahb_list_cycle[0] > deadline)
        report_error($sformatf("core not ready %0d cycles after rst_n rose", ahb_list_cycle[0] - reset_release_cycle));
      if (ahb_list_cycle[0] > deadline + 2000) begin
        report_error("core never became ready");
        $display("BENCH FAIL");
        $finish;
      end
    end
    core_ready_seen = 1;
  endtask

  task automatic check_reset_values(input bit message_waiting);
    logic [31:0] data;
    register_expect(REG_ID, 32'h48534201, "ID");
    register_expect(REG_CONTROL, 32'h00000060, "CONTROL");
    register_expect(REG_BASE, 32'h0, "BASE");
    register_expect(REG_STATUS, {3'b0, 13'd4096, 14'b0, 1'b1, 1'b1}, "STATUS");
    register_expect(REG_RESERVED, 32'h0, "RESERVED_PAGES");
    register_expect(REG_UNSTORED, 32'h0, "UNSTORED");
    if (message_waiting) begin
      register_read(REG_MSG_ERRORS, data);
      if (data != 32'h0 && data != {16'(duplicate_acks_min), 16'(unknown_messages)})
        report_error($sformatf("register MSG_ERRORS reads %h after reset", data));
      register_read(REG_IRQ_STATUS, data);
      if (data[31:2] != 0 || data[0])
        report_error($sformatf("register IRQ_STATUS reads %h after reset", data));
    end else begin
      register_expect(REG_MSG_ERRORS, 32'h0, "MSG_ERRORS");
      register_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS");
    end
    register_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    for (int lane = 0; lane < 4; lane++)
      register_expect(REG_LANE_BLOCKS + 12'(4 * lane), 32'h0, $sformatf("LANE_BLOCKS[%0d]", lane));
  endtask

  task automatic start_core(input bit check_values);
    wait_core_ready();
    if (check_values)
      check_reset_values(0);
    register_write(REG_BASE, {15'b0, base_setting});
    register_expect(REG_BASE, {15'b0, base_setting}, "BASE");
    set_control(width_setting, 1);
  endtask

  task automatic power_on();
    rst_n = 0;
    hresetn = 0;
    wait_cycles(24);
    @(posedge hclk);
    #(AHB_HOLD);
    hresetn = 1'b1;
    @(negedge clk);
    #(clk_period / 7.0);
    rst_n = 1;
    reset_release_cycle = cycle;
    last_progress = cycle;
  endtask

  task automatic check_registers(input bit check_idle);
    logic [31:0] data;
    int expected_free;
    logic [2:0] irq_bits;
    logic [2:0] enable_bits;

    expected_free = TOTAL_PAGES - live_page_total;

    // messages taken by the port may still wait inside, so the counts are given time to settle
    for (int attempt = 0; attempt < 40; attempt++) begin
      register_read(REG_STATUS, data);
      if ((!check_idle || data[1] === 1'b1) && (maybe_page_total != 0 || int'(data[28:16]) == expected_free))
        break;
    end
    if (data[0] !== 1'b1)
      report_error($sformatf("STATUS %h: ready is 0", data));
    if (check_idle && data[1] !== 1'b1)
      report_error($sformatf("STATUS %h: not idle with no traffic", data));
    if (check_idle && maybe_page_total == 0 && int'(data[28:16]) != expected_free)
      report_error($sformatf("STATUS.free_pages %0d, expected %0d", data[28:16], expected_free));
    $display("INFO cycle %0d: free pages %0d (expected %0d), %0d unstored, %0d unknown messages, duplicate ACKs %0d to %0d",
             cycle, data[28:16], expected_free, unstored_count, unknown_messages, duplicate_acks_min,
             duplicate_acks_max);
    if (check_idle)
      register_expect(REG_RESERVED, 32'h0, "RESERVED_PAGES");
    register_expect(REG_UNSTORED, unstored_count > 65535 ? 32'hffff : 32'(unstored_count), "UNSTORED");
    register_read(REG_MSG_ERRORS, data);
    if (int'(data[15:0]) != (unknown_messages > 65535 ? 65535 : unknown_messages) ||
        int'(data[31:16]) < duplicate_acks_min || int'(data[31:16]) > duplicate_acks_max)
      report_error($sformatf("MSG_ERRORS %h, expected %0d unknown and %0d to %0d duplicate ACKs", data,
                             unknown_messages, duplicate_acks_min, duplicate_acks_max));
    for (int lane = 0; lane < 4; lane++)
      register_expect(REG_LANE_BLOCKS + 12'(4 * lane), 32'(blocks_done[lane] % 65536),
                      $sformatf("LANE_BLOCKS[%0d]", lane));
    register_read(REG_IRQ_STATUS, data);
    irq_bits = {irq_axi, irq_message, irq_unstored};
    if (data[31:3] != 0 || data[0] !== irq_bits[0] || data[2] !== irq_bits[2] ||
        (!irq_message_maybe && data[1] !== irq_bits[1]))
      report_error($sformatf("IRQ_STATUS %h, expected %b", data, irq_bits));
    register_read(REG_IRQ_ENABLE, data);
    enable_bits = data[2:0];
    register_read(REG_IRQ_STATUS, data);
    repeat (4) @(posedge hclk);
    if (ahb_irq !== |(data[2:0] & enable_bits))
      report_error($sformatf("ahb_irq %b with IRQ_STATUS %h and IRQ_ENABLE %b", ahb_irq, data, enable_bits));
  endtask

  task automatic clear_irq(input logic [2:0] bits);
    register_write(REG_IRQ_STATUS, {29'b0, bits});
    if (bits[0])
      irq_unstored = 0;
    if (bits[1]) begin
      irq_message = 0;
      irq_message_maybe = 0;
    end
    if (bits[2])
      irq_axi = 0;
  endtask

  task automatic settle_run();
    drain();
    resolve_ambiguous();
    drain();
    if (traffic_used)
      sweep_pool();
    wait_cycles(64);
    check_registers(1);
    check_fill_done();
  endtask

  task automatic finish_run();
    settle_run();
    report_fill();
    if (test_name == "workload" || test_name == "one_lane_retx") begin
      if (fill_lines == 0)
        report_error("no prefetch buffer write was measured");
      else
        $display("FIGURE read_latency_cycles %0d", fill_worst);
    end
    $display("INFO %0d lines written, %0d pages written again after their chain was freed", write_lines_total,
             pages_reused);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // every descriptor of the random pool that was not acknowledged is retransmitted once, then all are ACKed
  task automatic sweep_pool();
    hsb_tb_chain chain;
    int beats;
    for (int i = traffic_first; i < traffic_first + traffic_count; i++) begin
      if (descriptors[i].acknowledged)
        continue;
      while (outstanding_blocks >= 8)
        @(negedge clk);
      chain = descriptors[i].chain();
      beats = chain == null ? 2 : chain.beats;
      void'(send_block(i % 4, i, 0, beats, PROFILE_SMALL));
    end
    drain();
    for (int i = traffic_first; i < traffic_first + traffic_count; i++)
      send_ack(i);
    drain();
  endtask

  // a retransmission tells which of two possible contents a descriptor holds, and an acknowledged one is ACKed
  // again, which frees either
  task automatic resolve_ambiguous();
    hsb_tb_block block;
    int beats;
    int lane;
    lane = 0;
    foreach (descriptors[i])
      if (descriptors[i].ambiguous()) begin
        if (descriptors[i].acknowledged) begin
          send_ack(i);
          $display("INFO descriptor %0d has two possible contents, both freed by another ACK", i);
          continue;
        end
        beats = 2;
        foreach (descriptors[i].alternatives[k])
          if (descriptors[i].alternatives[k] != null)
            beats = descriptors[i].alternatives[k].beats;
        block = send_block(lane, i, 0, beats, PROFILE_SMALL);
        $display("INFO descriptor %0d has two possible contents, resolved by %s", i, block.name());
        lane = (lane + 1) % 4;
      end
  endtask

  function automatic int pick_descriptor();
    int index;
    hsb_tb_descriptor descriptor;
    for (int attempt = 0; attempt < 8; attempt++) begin
      index = traffic_first + stream_below(7, traffic_count);
      descriptor = descriptors[index];
      if (!claimed[index] && descriptor.user == null && pending_messages[index] == 0 &&
          descriptor.waiters_size() == 0 && cycle - descriptor.ack_cycle >= RACE_WINDOW)
        return index;
    end
    return -1;
  endfunction

  function automatic void traffic_step();
    hsb_tb_block block;
    int index;
    int beats;
    bit retransmit;
    for (int lane = 0; lane < 4; lane++) begin
      if (!traffic_lanes[lane] || lane_queue[lane].size() >= 2 || traffic_blocks <= 0)
        continue;
      if (traffic_lone_percent > 0 && stream_below(7, 100) < traffic_lone_percent) begin
        send_lone(lane, stream_below(7, 2));
        continue;
      end
      index = pick_descriptor();
      if (index < 0)
        continue;
      beats = 2 * (traffic_min_beats / 2 + stream_below(7, (traffic_max_beats - traffic_min_beats) / 2 + 1));
      retransmit = stream_below(7, 100) < traffic_retransmit_percent && !descriptors[index].acknowledged;
      block = make_block(lane, index, !retransmit, beats, traffic_profile);
      block.ack_when_final = stream_below(7, 100) < traffic_ack_percent;
      block.nack_when_final = !block.ack_when_final && stream_below(7, 100) < 20;
      block.release_claim = 1;
      claimed[index] = 1;
      if (retransmit && lane_allows_prepare(lane) && stream_below(7, 100) < traffic_prepare_percent)
        send_prepare(block);
      queue_block(block);
      traffic_blocks--;
    end
  endfunction

  // a prepared block must not queue behind a retransmission that was not prepared, which would cancel it
  function automatic bit lane_allows_prepare(input int lane);
    if (prepared[lane].size() + prepares_queued[lane] >= 3)
      return 0;
    if (lane_current[lane] != null && !lane_current[lane].lone && !lane_current[lane].new_data &&
        !lane_current[lane].prepare_sent && lane_current[lane].accepted == 0)
      return 0;
    for (int i = 0; i < lane_queue[lane].size(); i++)
      if (!lane_queue[lane][i].lone && !lane_queue[lane][i].new_data && !lane_queue[lane][i].prepare_sent)
        return 0;
    return 1;
  endfunction

  always @(negedge clk)
    if (traffic_on && rst_n && !drivers_frozen)
      traffic_step();

  task automatic wait_traffic_done();
    while (traffic_blocks > 0)
      @(negedge clk);
    drain();
  endtask

  // tests
  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "one_lane_retx": test_one_lane_retx();
      "stalls": test_stalls();
      "ack_race": test_ack_race();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "pages_short": test_pages_short();
      "prepare_cancel": test_prepare_cancel();
      "new_data_reuse": test_new_data_reuse();
      "rules": test_rules();
      "prepare_rounds": test_prepare_rounds();
      "short_blocks": test_short_blocks();
      "repairs": test_repairs();
      default: begin
        report_error($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    finish_run();
  endtask

  function automatic real lane_rate(input int lane, input int group, output longint first, output longint last);
    longint llrs;
    first = -1;
    last = -1;
    llrs = 0;
    foreach (measured[i])
      if (measured[i].lane == lane && measured[i].group == group) begin
        if (first < 0 || measured[i].first_accept < first)
          first = measured[i].first_accept;
        if (measured[i].last_out > last)
          last = measured[i].last_out;
        llrs += 16 * measured[i].beats;
      end
    if (first < 0)
      return 0.0;
    return real'(llrs) / real'(last - first + 1);
  endfunction

  function automatic hsb_tb_block measured_block(input int lane, input int index, input bit new_data, input int beats,
                                                 input int group);
    hsb_tb_block block;
    block = make_block(lane, index, new_data, beats, PROFILE_LARGE);
    block.group = group;
    measured.push_back(block);
    return block;
  endfunction

  task automatic test_workload();
    hsb_tb_block plan [4][6];
    hsb_tb_block probe [4];
    real rate;
    real lowest;
    int worst;
    int flowing;
    longint first;
    longint last;
    longint window_first;
    longint window_last;
    int prepared_count;
    int retransmit_slots [6];

    memory_latency_min = 8;
    memory_latency_max = 32;
    cycle_limit = 40000;
    power_on();
    start_core(1);

    // each lane: new A, new B, retransmit A, retransmit B, new C, retransmit A again
    retransmit_slots = '{0, 0, 1, 1, 0, 1};
    for (int lane = 0; lane < 4; lane++) begin
      for (int slot = 0; slot < 6; slot++) begin
        case (slot)
          0, 2, 5: plan[lane][slot] = measured_block(lane, 8 * lane, slot == 0, 1584, 1);
          1, 3: plan[lane][slot] = measured_block(lane, 8 * lane + 1, slot == 1, 1584, 1);
          default: plan[lane][slot] = measured_block(lane, 8 * lane + 2, 1, 1584, 1);
        endcase
      end
      plan[lane][0].nack_when_final = 1;
      plan[lane][1].nack_when_final = 1;
      plan[lane][3].ack_when_final = 1;
      plan[lane][4].ack_when_final = 1;
      plan[lane][0].not_before = cycle + 40 * lane;
      for (int slot = 0; slot < 6; slot++)
        queue_block(plan[lane][slot]);
    end

    // PREPARE about 600 cycles ahead of each retransmission
    prepared_count = 0;
    while (prepared_count < 12) begin
      @(negedge clk);
      for (int lane = 0; lane < 4; lane++)
        for (int slot = 2; slot < 6; slot++)
          if (retransmit_slots[slot] && !plan[lane][slot].prepare_sent && plan[lane][slot - 1].accepted >= 1000) begin
            send_prepare(plan[lane][slot]);
            prepared_count++;
          end
    end
    for (int lane = 0; lane < 4; lane++)
      wait_final(plan[lane][5]);
    drain();

    lowest = 1000.0;
    window_first = -1;
    window_last = 0;
    for (int lane = 0; lane < 4; lane++) begin
      rate = lane_rate(lane, 1, first, last);
      $display("INFO lane %0d: %.3f LLRs per cycle from cycle %0d to %0d", lane, rate, first, last);
      if (rate < lowest)
        lowest = rate;
      if (window_first < 0 || first < window_first)
        window_first = first;
      if (last > window_last)
        window_last = last;
    end
    flowing = 0;
    foreach (measured[i])
      if (measured[i].worst_latency > flowing)
        flowing = measured[i].worst_latency;
    $display("INFO %0d lines written in %0d cycles (%.3f a cycle), worst latency under full load %0d cycles",
             write_lines_total, window_last - window_first + 1,
             real'(write_lines_total) / real'(window_last - window_first + 1), flowing);
    if (lowest < 3.96 * real'(hsb_pkg::COMBINE_SLICES))
      report_error($sformatf("lane throughput %.3f LLRs per cycle, below %.2f for %0d combine slices", lowest,
                             3.96 * real'(hsb_pkg::COMBINE_SLICES), hsb_pkg::COMBINE_SLICES));

    // latency with the stored lines resident: prepared retransmissions, one beat at a time
    for (int lane = 0; lane < 4; lane++)
      void'(send_block(lane, 40 + lane, 1, 16, PROFILE_MIXED));
    drain();
    for (int lane = 0; lane < 4; lane++) begin
      probe[lane] = make_block(lane, 40 + lane, 0, 16, PROFILE_MIXED);
      probe[lane].spacing = 12;
      probe[lane].not_before = cycle + 400;
      send_prepare(probe[lane]);
      queue_block(probe[lane]);
    end
    for (int lane = 0; lane < 4; lane++)
      wait_final(probe[lane]);
    worst = 0;
    for (int lane = 0; lane < 4; lane++) begin
      $display("INFO lane %0d: latency %0d cycles with the stored line resident", lane, probe[lane].worst_latency);
      if (probe[lane].worst_latency > worst)
        worst = probe[lane].worst_latency;
    end
    if (worst > 10)
      report_error($sformatf("demapper to decoder latency %0d cycles, above the bound of 10", worst));

    $display("FIGURE llrs_per_cycle %.3f", lowest);
    $display("FIGURE combine_slices %0d", hsb_pkg::COMBINE_SLICES);
    $display("FIGURE llr_latency_cycles %0d", worst);
  endtask

  task automatic test_one_lane_retx();
    hsb_tb_block retransmit [4];
    hsb_tb_block block;
    int lane;
    real rate;
    longint first;
    longint last;
    longint start;

    lane = int'(seed % 4);
    memory_latency_min = 6;
    memory_latency_max = 30;
    cycle_limit = 40000;
    power_on();
    start_core(1);

    void'(send_block(lane, 20, 1, 1584, PROFILE_LARGE));
    void'(send_block(lane, 21, 1, 1584, PROFILE_LARGE));
    drain();

    start = cycle + 700;
    for (int i = 0; i < 4; i++) begin
      retransmit[i] = measured_block(lane, 20 + i % 2, 0, 1584, 2);
      retransmit[i].not_before = start;
    end
    retransmit[0].then_prepare = retransmit[2];
    retransmit[1].then_prepare = retransmit[3];
    send_prepare(retransmit[0]);
    send_prepare(retransmit[1]);
    for (int i = 0; i < 4; i++)
      queue_block(retransmit[i]);
    for (int other = 0; other < 4; other++)
      if (other != lane)
        for (int i = 0; i < 4; i++) begin
          block = measured_block(other, 24 + 4 * other + i, 1, 1584, 3);
          block.not_before = start;
          block.ack_when_final = i > 0;
          queue_block(block);
        end
    wait_final(retransmit[3]);
    drain();

    rate = lane_rate(lane, 2, first, last);
    $display("INFO lane %0d retransmitting alone: %.3f LLRs per cycle from cycle %0d to %0d", lane, rate, first, last);
    for (int other = 0; other < 4; other++)
      if (other != lane) begin
        rate = lane_rate(other, 3, first, last);
        $display("INFO lane %0d first transmissions: %.3f LLRs per cycle", other, rate);
      end
    rate = lane_rate(lane, 2, first, last);
    if (rate < 3.96 * real'(hsb_pkg::COMBINE_SLICES))
      report_error($sformatf("lane %0d retransmitting: %.3f LLRs per cycle, below %.2f", lane, rate,
                             3.96 * real'(hsb_pkg::COMBINE_SLICES)));
  endtask

  task automatic run_traffic(input int blocks);
    traffic_used = 1;
    traffic_blocks = blocks;
    traffic_on = 1;
    traffic_used = 1;
    wait_traffic_done();
    traffic_on = 0;
  endtask

  // the odd seed returns each burst whole and the even one interleaves bursts, so the run takes both
  task automatic test_stalls();
    stalls_pass();
    settle_run();
    seed++;
    for (int i = 0; i < 8; i++)
      streams[i] = seed_state(seed, 100 + i);
    memory_seed = 64'(seed) ^ 64'h5eed_0000_0000;
    base_setting = 17'(1 + random_below(streams[7], 131071));
    $display("INFO stalls again with seed %0d", seed);
    stalls_pass();
  endtask

  task automatic stalls_pass();
    int widths [6];
    int pick;
    int swap;

    memory_latency_min = 2;
    memory_latency_max = 90;
    memory_ready_percent = 70;
    memory_gap_percent = 25;
    memory_interleave = seed % 2 == 0;
    decoder_ready_percent = 60;
    demap_gap_percent = 30;
    feedback_gap_percent = 30;
    cycle_limit = cycle + 200000;
    width_setting = 6;
    power_on();
    start_core(1);
    register_write(REG_IRQ_ENABLE, 32'h7);

    widths = '{3, 4, 5, 6, 1, 7};
    for (int i = 5; i > 0; i--) begin
      pick = stream_below(7, i + 1);
      swap = widths[i];
      widths[i] = widths[pick];
      widths[pick] = swap;
    end
    traffic_first = 0;
    traffic_count = 40;
    traffic_min_beats = 2;
    traffic_max_beats = 80;
    traffic_retransmit_percent = 55;
    traffic_prepare_percent = 50;
    traffic_ack_percent = 20;
    traffic_lone_percent = 4;
    for (int phase = 0; phase < 6; phase++) begin
      set_control(widths[phase], 1);
      traffic_profile = phase % 2 == 0 ? PROFILE_MIXED : PROFILE_EDGE;
      if (phase == 2 && !$test$plusargs("no_errors"))
        read_error_toggle = !read_error_toggle;
      if (phase == 3 && !$test$plusargs("no_errors"))
        write_error_toggle = !write_error_toggle;
      run_traffic(24);
      $display("INFO phase %0d at CONTROL.width_max %0d done at cycle %0d", phase, widths[phase], cycle);
      check_registers(1);
    end
  endtask

  // two-beat blocks that are never ACKed, one page each
  task automatic fill_pages(input int first_index, input int last_index, input int leave);
    int index;
    index = first_index;
    while (index <= last_index && TOTAL_PAGES - live_page_total - outstanding_blocks > leave) begin
      @(negedge clk);
      for (int lane = 0; lane < 4; lane++)
        if (lane_queue[lane].size() < 2 && index <= last_index && outstanding_blocks < 10 &&
            TOTAL_PAGES - live_page_total - outstanding_blocks > leave)
          void'(send_block(lane, index++, 1, 2, PROFILE_SMALL));
    end
    drain();
    $display("INFO filled to descriptor %0d at cycle %0d, %0d pages free", index - 1, cycle,
             TOTAL_PAGES - live_page_total);
  endtask

  task automatic test_ack_race();
    hsb_tb_block block [7];
    hsb_tb_block phantom;
    int gap;

    memory_latency_min = 8;
    memory_latency_max = 40;
    cycle_limit = 300000;
    power_on();
    start_core(1);

    for (int i = 0; i < 7; i++)
      void'(send_block(i % 4, 10 + i, 1, 1584, PROFILE_LARGE));
    for (int i = 0; i < 2 * TIE_OFFSETS; i++)
      void'(send_block(i % 4, 40 + i, 1, 32, PROFILE_MIXED));
    drain();
    if (!$test$plusargs("no_fill"))
      fill_pages(200, DESCRIPTOR_COUNT - 1, 120);

    // background new data on lanes 2 and 3, every block ACKed so that pages keep circulating
    traffic_lanes = 4'b1100;
    traffic_first = 100;
    traffic_count = 24;
    traffic_min_beats = 100;
    traffic_max_beats = 400;
    traffic_profile = PROFILE_LARGE;
    traffic_retransmit_percent = 0;
    traffic_ack_percent = 100;
    traffic_blocks = 1000;
    traffic_on = 1;
    traffic_used = 1;

    // ACK right after PREPARE, racing the descriptor read, and new data on the descriptor as soon as the ACK is
    // taken, which the lane takes as if the descriptor had never been prepared
    phantom = send_prepare_only(0, 10);
    while (!phantom.prepared)
      @(negedge clk);
    gap = stream_below(7, 24);
    wait_cycles(gap);
    send_ack(10);
    block[0] = make_block(0, 10, 1, 1584, PROFILE_LARGE);
    block[0].race_ok = 1;
    queue_block(block[0]);
    $display("INFO ACK for descriptor 10 sent %0d cycles after its PREPARE", gap);

    // ACK while the prefetcher walks the chain, and new data again
    phantom = send_prepare_only(1, 11);
    while (!phantom.acquired)
      @(negedge clk);
    wait_cycles(60);
    send_ack(11);
    block[1] = make_block(1, 11, 1, 1584, PROFILE_LARGE);
    block[1].race_ok = 1;
    queue_block(block[1]);

    // ACK during the combine, and during the write-back tail
    block[2] = make_block(0, 12, 0, 1584, PROFILE_LARGE);
    block[2].ack_when_first_out = 1;
    send_prepare(block[2]);
    queue_block(block[2]);
    block[3] = make_block(1, 13, 0, 1584, PROFILE_LARGE);
    block[3].ack_when_final = 1;
    send_prepare(block[3]);
    queue_block(block[3]);

    // ACK racing the descriptor read of a retransmission that was not prepared
    block[4] = make_block(2, 14, 0, 1584, PROFILE_LARGE);
    block[4].ack_when_accepted = 1;
    queue_block(block[4]);

    // two ACKs during the combine: the second finds no chain
    block[5] = make_block(3, 15, 0, 1584, PROFILE_LARGE);
    block[5].ack_when_first_out = 1;
    queue_block(block[5]);
    while (block[5].first_out < 0)
      @(negedge clk);
    send_ack(15);

    // ACK at the ports together with the first beat of a prepared retransmission whose lines are resident:
    // either the block or the cancel wins, and the combined LLRs tell which
    wait_final(block[2]);
    block[6] = make_block(0, 16, 0, 1584, PROFILE_LARGE);
    block[6].ack_when_accepted = 1;
    block[6].not_before = cycle + 400;
    send_prepare(block[6]);
    queue_block(block[6]);

    for (int i = 0; i < 7; i++)
      wait_final(block[i]);
    traffic_blocks = 0;
    traffic_on = 0;
    drain();

    tie_sweep(0, 40);
    tie_sweep(3, 40 + TIE_OFFSETS);

    // each descriptor is empty now, or holds the block of its race that came after the ACK, which the count of
    // duplicate ACKs tells
    for (int i = 0; i < 7; i++)
      send_ack(10 + i);
    for (int i = 0; i < 2 * TIE_OFFSETS; i++)
      send_ack(40 + i);
  endtask

  // ACK and first beat of a prepared retransmission at the ports from 8 cycles apart to 1 the other way: the
  // block wins from some offset on and the cancel below it
  localparam int TIE_OFFSETS = 10;

  task automatic tie_sweep(input int lane, input int first_index);
    hsb_tb_block block;
    longint start;
    int offset [TIE_OFFSETS];
    bit won [TIE_OFFSETS];
    int index;
    int lowest_won;
    int highest_lost;
    lowest_won = 1000;
    highest_lost = -1000;
    for (int k = 0; k < TIE_OFFSETS; k++) begin
      index = first_index + k;
      block = make_block(lane, index, 0, 32, PROFILE_MIXED);
      block.race_ok = 1;
      block.not_before = cycle + 1000000;
      send_prepare(block);
      queue_block(block);
      while (!block.prepared)
        @(negedge clk);
      wait_read_beats(index, descriptors[index].chain().line_count);
      wait_cycles(40);

      // the first beat is taken at the rising edge after start, an ACK queued at a falling edge two rising edges on
      start = cycle + 12;
      block.not_before = start;
      while (cycle < start + k - TIE_OFFSETS + 1)
        @(negedge clk);
      send_ack(index);
      wait_final(block);
      drain();
      offset[k] = int'(descriptors[index].ack_taken - block.first_accept);
      if (block.base.size() != 1)
        report_error($sformatf("%s: bench cannot tell whether its block or its cancel won", block.name()));
      won[k] = block.base.size() > 0 && block.base[0] != null;
      if (won[k] && offset[k] < lowest_won)
        lowest_won = offset[k];
      if (!won[k] && offset[k] > highest_lost)
        highest_lost = offset[k];
      $display("INFO lane %0d: ACK taken %0d cycles after the first beat of %s, the %s wins", lane, offset[k],
               block.name(), won[k] ? "block" : "cancel");
    end
    if (highest_lost >= lowest_won)
      report_error($sformatf("lane %0d: the block won with the ACK %0d cycles after its first beat and lost with it %0d cycles after",
                             lane, lowest_won, highest_lost));
    $display("INFO lane %0d: the block wins from an ACK %0d cycles after its first beat, the cancel up to %0d", lane,
             lowest_won, highest_lost);
  endtask

  task automatic test_core_reset();
    hsb_tb_block after [4];
    logic [31:0] data;
    int status;
    longint enable_cycle;

    memory_latency_min = 20;
    memory_latency_max = 80;
    memory_ready_percent = 80;
    memory_gap_percent = 10;
    cycle_limit = 100000;
    power_on();
    start_core(1);

    traffic_first = 0;
    traffic_count = 48;
    traffic_min_beats = 16;
    traffic_max_beats = 400;
    traffic_profile = PROFILE_MIXED;
    traffic_retransmit_percent = 50;
    traffic_prepare_percent = 50;
    traffic_ack_percent = 20;
    traffic_blocks = 1000;
    traffic_on = 1;
    traffic_used = 1;
    wait_cycles(2500);
    while (!(memory_reads_outstanding > 0 && memory_writes_outstanding > 0 && flight_block[0].size() > 0))
      @(negedge clk);

    // core reset alone, with reads and writes outstanding
    $display("INFO rst_n asserted at cycle %0d with %0d read beats and %0d writes outstanding", cycle,
             memory_reads_outstanding, memory_writes_outstanding);
    traffic_on = 0;
    traffic_blocks = 0;
    drivers_frozen = 1;
    #(clk_period / 3.0);
    rst_n = 0;
    wait_cycles(RESET_SETTLE + 4);
    ahb_access(1, REG_CONTROL, 32'h41, data, status);
    if (status != AHB_ERROR)
      report_error("AHB write while the core is in reset did not get ERROR");
    ahb_access(0, REG_STATUS, '0, data, status);
    if (status != AHB_ERROR)
      report_error("AHB read while the core is in reset did not get ERROR");

    // blocks and a message wait at the ports for the first cycle the core takes them
    drivers_frozen = 0;
    after[0] = send_block(0, 3, 0, 64, PROFILE_MIXED);
    after[1] = send_block(1, 5, 1, 100, PROFILE_MIXED);
    after[2] = send_block(2, 40, 0, 30, PROFILE_MIXED);
    after[3] = send_block(3, 7, 1, 1584, PROFILE_LARGE);
    send_ack(9);
    wait_cycles(30);
    @(negedge clk);
    #(clk_period / 5.0);
    rst_n = 1;
    reset_release_cycle = cycle;
    last_progress = cycle;
    stray_id = 4'd1;
    stray_read_toggle = !stray_read_toggle;
    stray_write_toggle = !stray_write_toggle;

    wait_cycles(20);
    ahb_access(1, REG_CONTROL, 32'h41, data, status);
    if (status != AHB_ERROR)
      report_error("AHB write during table initialisation did not get ERROR");
    wait_core_ready();
    check_reset_values(1);
    register_write(REG_BASE, {15'b0, base_setting});
    register_write(REG_CONTROL, {25'b0, 3'(width_setting), 3'b0, 1'b1});
    enable_cycle = cycle;
    for (int lane = 0; lane < 4; lane++) begin
      while (after[lane].first_accept < 0)
        @(negedge clk);
      $display("INFO lane %0d took its first beat %0d cycles after the enabling write completed", lane,
               after[lane].first_accept - enable_cycle);
    end

    // responses with nothing outstanding are dropped
    drain();
    stray_id = 4'd2;
    stray_read_toggle = !stray_read_toggle;
    stray_write_toggle = !stray_write_toggle;
    wait_cycles(100);

    // traffic again, with retransmissions that read chains written after the reset
    run_traffic(80);
  endtask

  task automatic hresetn_during(input bit write, input logic [11:0] offset, input logic [31:0] value);
    fork
      begin
        logic [31:0] data;
        int status;
        ahb_access(write, offset, value, data, status);
        if (status != AHB_DROPPED)
          report_error($sformatf("AHB %s of offset %h completed although hresetn fell during it",
                                 write ? "write" : "read", offset));
      end
      begin
        wait (ahb_in_data_phase);
        #(0.2 + 0.01 * real'(stream_below(7, 120)));
        hresetn = 0;
      end
    join
    repeat (6) @(posedge hclk);
  endtask

  task automatic release_with_write_read(input logic [11:0] offset, input logic [31:0] value);
    ahb_list_offset[0] = offset;
    ahb_list_write[0] = 1;
    ahb_list_wdata[0] = value;
    ahb_list_size[0] = 3'd2;
    ahb_list_offset[1] = offset;
    ahb_list_write[1] = 0;
    ahb_list_size[1] = 3'd2;
    ahb_sequence(2, 1);
    if (ahb_list_status[0] != AHB_OKAY || ahb_list_status[1] != AHB_OKAY)
      report_error("write and read in the first cycles after hresetn rose did not both complete with OKAY");
    if (ahb_list_rdata[1] !== value)
      report_error($sformatf("read after hresetn rose returns %h, the write before it stored %h", ahb_list_rdata[1],
                             value));
  endtask

  task automatic test_ahb_reset();
    logic [31:0] enable;

    memory_latency_min = 8;
    memory_latency_max = 60;
    memory_ready_percent = 85;
    memory_gap_percent = 10;
    decoder_ready_percent = 85;
    demap_gap_percent = 10;
    cycle_limit = 100000;
    power_on();
    start_core(1);
    register_write(REG_IRQ_ENABLE, 32'h5);

    traffic_first = 0;
    traffic_count = 40;
    traffic_min_beats = 2;
    traffic_max_beats = 256;
    traffic_retransmit_percent = 50;
    traffic_prepare_percent = 40;
    traffic_ack_percent = 25;
    traffic_blocks = 1000;
    traffic_on = 1;
    traffic_used = 1;
    wait_cycles(600);

    // a write cut by hresetn has no effect
    hresetn_during(1, REG_IRQ_ENABLE, 32'h2);
    ahb_list_offset[0] = REG_IRQ_ENABLE;
    ahb_list_write[0] = 0;
    ahb_list_size[0] = 3'd2;
    ahb_sequence(1, 1);
    if (ahb_list_status[0] != AHB_OKAY || ahb_list_rdata[0] !== 32'h5)
      report_error($sformatf("first read after hresetn: status %0d IRQ_ENABLE %h, expected OKAY and 5",
                             ahb_list_status[0], ahb_list_rdata[0]));

    // write then read in the first cycles after hresetn rises
    wait_cycles(300);
    @(posedge hclk);
    #(0.7);
    hresetn = 0;
    repeat (4) @(posedge hclk);
    release_with_write_read(REG_IRQ_ENABLE, 32'h3);

    wait_cycles(400);
    hresetn_during(0, REG_STATUS, '0);
    release_with_write_read(REG_IRQ_ENABLE, 32'h6);
    register_expect(REG_BASE, {15'b0, base_setting}, "BASE");
    register_expect(REG_CONTROL, {25'b0, 3'(width_setting), 3'b0, 1'b1}, "CONTROL");

    traffic_blocks = 0;
    traffic_on = 0;
    drain();

    // the same with no traffic
    hresetn_during(1, REG_IRQ_ENABLE, 32'h1);
    release_with_write_read(REG_IRQ_ENABLE, 32'h4);
    register_read(REG_IRQ_ENABLE, enable);
    if (enable !== 32'h4)
      report_error($sformatf("IRQ_ENABLE %h, expected 4", enable));
    run_traffic(40);
  endtask

  task automatic test_pages_short();
    hsb_tb_block block;
    hsb_tb_block refused [$];
    int empty [$];
    int lane;

    memory_latency_min = 4;
    memory_latency_max = 16;
    cycle_limit = 400000;
    power_on();
    start_core(1);
    register_write(REG_IRQ_ENABLE, 32'h1);

    // ten-page chains first, so that enough descriptors stay empty for the end
    for (int i = 0; i < 20; i++)
      void'(send_block(i % 4, 64 + i, 1, 1584, PROFILE_LARGE));
    drain();
    fill_pages(84, DESCRIPTOR_COUNT - 1, 150);
    check_registers(1);
    for (int i = 0; i < DESCRIPTOR_COUNT; i++)
      if (!descriptors[i].holds_chain() && pending_messages[i] == 0)
        empty.push_back(i);

    // one block at a time up to the edge
    lane = 0;
    while (TOTAL_PAGES - live_page_total >= RESERVE_PAGES) begin
      block = send_block(lane, empty.pop_front(), 1, 2, PROFILE_SMALL);
      lane = (lane + 1) % 4;
      wait_released(block);
      drain();
    end
    check_registers(1);

    // refused on every lane at once: new data on empty descriptors, retransmissions keep their chains
    for (int i = 0; i < 12; i++) begin
      if (i % 2 == 0)
        refused.push_back(send_block(i % 4, empty.pop_front(), 1, 2 + 2 * stream_below(7, 100), PROFILE_MIXED));
      else
        refused.push_back(send_block(i % 4, 84 + i, 0, 2 + 2 * stream_below(7, 100), PROFILE_MIXED));
    end
    drain();
    foreach (refused[i])
      if (refused[i].predicted_stored)
        report_error($sformatf("bench expected %s to be refused", refused[i].name()));
    check_registers(1);
    clear_irq(3'b001);

    // a refused new-data block frees the old chain, so the next block is stored again
    block = send_block(0, 84 + 20, 1, 2, PROFILE_MIXED);
    wait_released(block);
    drain();
    block = send_block(1, empty.pop_front(), 1, 2, PROFILE_MIXED);
    wait_released(block);
    drain();
    check_registers(1);

    // the refused retransmissions kept their chains
    for (int i = 1; i < 12; i += 2)
      void'(send_block(i % 4, 84 + i, 0, 2 + 2 * stream_below(7, 20), PROFILE_MIXED));
    drain();

    // a descriptor of each half of a word in every descriptor SRAM, the later ones with high page numbers
    for (int sram = 0; sram < 8; sram++)
      for (int half = 0; half < 2; half++)
        void'(send_block((2 * sram + half) % 4, 512 * sram + 100 + half, 0, 2, PROFILE_MIXED));
    drain();

    // ACK a run of descriptors, write new data on each of them into the freed pages, and ACK them again
    for (int i = 100; i < 400; i++)
      send_ack(i);
    drain();
    check_registers(1);
    for (int chunk = 100; chunk < 400; chunk += 100) begin
      for (int i = chunk; i < chunk + 100; i++) begin
        while (outstanding_blocks >= 8)
          @(negedge clk);
        void'(send_block(i % 4, i, 1, 2, PROFILE_MIXED));
      end
      drain();
      for (int i = chunk; i < chunk + 100; i++)
        send_ack(i);
      drain();
    end
    check_registers(1);
    traffic_first = 400;
    traffic_count = 200;
    traffic_min_beats = 2;
    traffic_max_beats = 300;
    traffic_profile = PROFILE_MIXED;
    traffic_retransmit_percent = 70;
    traffic_prepare_percent = 40;
    traffic_ack_percent = 60;
    run_traffic(160);
  endtask

  task automatic test_prepare_cancel();
    hsb_tb_block setup [8];
    hsb_tb_block phantom;
    hsb_tb_block block;
    hsb_tb_block waiting;
    hsb_tb_block other;
    hsb_tb_block check [8];

    memory_latency_min = 8;
    memory_latency_max = 50;
    cycle_limit = 200000;
    power_on();
    start_core(1);

    // descriptors 1 to 8 hold chains of several lengths and widths
    for (int i = 0; i < 8; i++) begin
      setup[i] = send_block(i % 4, i + 1, 1, 40 + 60 * i, i % 2 == 0 ? PROFILE_LARGE : PROFILE_MIXED);
    end
    drain();

    // prepared block cancelled by a retransmission of another descriptor
    phantom = send_prepare_only(0, 1);
    while (!phantom.acquired)
      @(negedge clk);
    wait_cycles(40);
    block = send_block(0, 5, 0, 280, PROFILE_MIXED);
    wait_final(block);

    // two prepared, the second is the one that comes: the first is cancelled
    phantom = send_prepare_only(1, 2);
    block = make_block(1, 6, 0, 340, PROFILE_MIXED);
    send_prepare(block);
    block.not_before = cycle + 200;
    queue_block(block);
    wait_final(block);

    // a first transmission leaves the prepared queue alone
    block = make_block(2, 3, 0, 160, PROFILE_LARGE);
    send_prepare(block);
    other = send_block(2, 30, 1, 200, PROFILE_MIXED);
    other.not_before = cycle + 100;
    block.not_before = cycle + 100;
    queue_block(block);
    wait_final(block);

    // a retransmission on another lane waits until the prepared block is cancelled
    phantom = send_prepare_only(2, 4);
    while (!phantom.prepared)
      @(negedge clk);
    wait_cycles(100);
    waiting = make_block(3, 4, 0, 220, PROFILE_MIXED);
    waiting.skip_gate = 1;
    queue_block(waiting);
    wait_cycles(300);
    if (waiting.first_out >= 0)
      report_error("retransmission of descriptor 4 delivered while descriptor 4 was prepared on lane 2");
    block = send_block(2, 7, 0, 400, PROFILE_MIXED);
    wait_final(waiting);
    wait_final(block);

    // new data on a descriptor prepared on another lane runs until its write-back buffer is full, and its last
    // beat waits for the release
    wait_released(waiting);
    phantom = send_prepare_only(2, 4);
    while (!phantom.acquired)
      @(negedge clk);
    wait_cycles(40);
    waiting = make_block(3, 4, 1, 800, PROFILE_LARGE);
    waiting.skip_gate = 1;
    queue_block(waiting);
    wait_cycles(2000);
    if (waiting.finalized)
      report_error("last beat of new data on descriptor 4 delivered while descriptor 4 was prepared on lane 2");
    $display("INFO %0d of %0d beats of %s taken while its descriptor was prepared on lane 2", waiting.accepted,
             waiting.beats, waiting.name());
    block = send_block(2, 8, 0, 200, PROFILE_MIXED);
    wait_final(waiting);
    wait_final(block);

    // PREPARE for a descriptor with no chain
    block = make_block(1, 31, 0, 48, PROFILE_MIXED);
    send_prepare(block);
    queue_block(block);
    drain();

    // the cancelled descriptors kept their chains
    for (int i = 0; i < 8; i++) begin
      check[i] = make_block(i % 4, i + 1, 0, 40 + 60 * i, PROFILE_MIXED);
      send_prepare(check[i]);
      queue_block(check[i]);
    end
    drain();
    for (int i = 1; i <= 8; i++)
      send_ack(i);
    drain();
    cancel_cases();
  endtask

  task automatic wait_read_beats(input int index, input int count);
    while (!(read_beats_seen.exists(index) && read_beats_seen[index] >= count))
      @(negedge clk);
  endtask

  task automatic wait_messages(input int index);
    while (pending_messages[index] > 0)
      @(negedge clk);
  endtask

  // once a retransmission has started, its window and read-ahead keep the lane at full rate: with the demapper
  // offering every beat and the decoder always ready, the beats leave on consecutive cycles
  task automatic expect_full_rate(input hsb_tb_block block, input string label);
    wait_final(block);
    if (demap_gap_percent != 0 || decoder_ready_percent < 100 || block.spacing != 0)
      report_error($sformatf("%s: the rate of %s is judged only with both ports free of stalls", label, block.name()));
    if (block.last_out - block.first_out + 1 != block.beats)
      report_error($sformatf("%s: %s delivered %0d beats in %0d cycles from cycle %0d at the decoder port", label,
                             block.name(), block.beats, block.last_out - block.first_out + 1, block.first_out));
  endtask

  task automatic expect_free_pages(input string label);
    logic [31:0] data;
    int expected;
    expected = TOTAL_PAGES - live_page_total;
    if (maybe_page_total != 0)
      report_error($sformatf("%s: bench cannot tell the free pages, %0d pages may be free", label, maybe_page_total));
    register_read(REG_STATUS, data);
    if (int'(data[28:16]) != expected)
      report_error($sformatf("%s: STATUS.free_pages %0d at cycle %0d, expected %0d", label, data[28:16],
                             ahb_list_cycle[0], expected));
  endtask

  // a STATUS read samples the core only once its request has crossed the synchronizer, so a read whose address
  // phase comes this long after the deadline can show a later count but never an earlier one
  localparam int REGISTER_LAG = 4;

  // the chain of an ACKed descriptor is on the free list within the bound of the later of the ACK at the message
  // port and the last R beat of the burst outstanding when the cancel reaches the lane, which is the only burst
  // that may start after the ACK
  task automatic expect_freed(input int index, input int lane, input longint start, input string label);
    logic [31:0] data;
    longint deadline;
    longint last_beat;
    int expected;
    int after_ack;
    expected = TOTAL_PAGES - live_page_total;
    if (maybe_page_total != 0)
      report_error($sformatf("%s: bench cannot tell the free pages, %0d pages may be free", label, maybe_page_total));
    deadline = start + CANCEL_BOUND;
    do begin
      @(negedge clk);
      if (last_read_beat.exists(index) && last_read_beat[index] + CANCEL_BOUND > deadline)
        deadline = last_read_beat[index] + CANCEL_BOUND;
    end while (cycle < deadline || descriptor_reads_pending(index));

    after_ack = 0;
    if (read_request_cycle.exists(index))
      foreach (read_request_cycle[index][i])
        if (read_request_cycle[index][i] > start) begin
          after_ack++;
          if (read_request_lane[index][i] != lane)
            report_error($sformatf("%s: lane %0d reads the chain of descriptor %0d at cycle %0d, after its ACK", label,
                                   read_request_lane[index][i], index, read_request_cycle[index][i]));
        end
    if (after_ack > 1)
      report_error($sformatf("%s: lane %0d issued %0d read bursts for descriptor %0d after the ACK at cycle %0d, where the cancel leaves one at most",
                             label, lane, after_ack, index, start));
    last_beat = last_read_beat.exists(index) && last_read_beat[index] > start ? last_read_beat[index] : start;
    $display("INFO %s: ACK at cycle %0d, last R beat at cycle %0d, free pages read after cycle %0d",
             label, start, last_beat, deadline + REGISTER_LAG);

    // the bench sees the count only through STATUS, read once the bound and the register path have passed
    while (cycle < deadline + REGISTER_LAG)
      @(negedge clk);
    register_read(REG_STATUS, data);
    if (int'(data[28:16]) != expected)
      report_error($sformatf("%s: STATUS.free_pages %0d in the read at cycle %0d, expected %0d: the chain of descriptor %0d is not free %0d cycles after cycle %0d",
                             label, data[28:16], ahb_list_cycle[0], expected, index, CANCEL_BOUND, last_beat));
  endtask

  // an ACK cancels a prepared block that has not started, and frees its chain
  task automatic cancel_cases();
    hsb_tb_block phantom;
    hsb_tb_block block;
    hsb_tb_block other;
    hsb_tb_block queued [4];
    int lengths [17];
    logic [31:0] data;
    int free_before;
    int requests_before;
    int beats_before;

    lengths = '{1584, 300, 600, 200, 800, 400, 200, 40, 40, 40, 40, 300, 40, 40, 40, 40, 300};
    for (int i = 0; i < 17; i++)
      void'(send_block(i % 4, 200 + i, 1, lengths[i], i == 0 ? PROFILE_LARGE : PROFILE_MIXED));
    drain();

    // during the prefetch, with R beats of the chain already in
    phantom = send_prepare_only(0, 200);
    wait_read_beats(200, 8);
    send_ack(200);
    wait_messages(200);
    expect_freed(200, 0, descriptors[200].ack_taken, "cancel during the prefetch on lane 0");
    block = make_block(0, 201, 0, lengths[1], PROFILE_MIXED);
    send_prepare(block);
    queue_block(block);
    drain();

    // right behind the PREPARE, while the first request may still be outstanding
    phantom = send_prepare_only(1, 202);
    send_ack(202);
    wait_messages(202);
    expect_freed(202, 1, descriptors[202].ack_taken, "cancel right behind the PREPARE on lane 1");
    void'(send_block(1, 203, 0, lengths[3], PROFILE_MIXED));
    drain();

    // prepared on another lane than the one whose prefetch goes on
    other = make_block(2, 205, 0, lengths[5], PROFILE_MIXED);
    send_prepare(other);
    phantom = send_prepare_only(3, 204);
    wait_read_beats(205, descriptors[205].chain().line_count);
    wait_read_beats(204, 8);
    send_ack(204);
    wait_messages(204);
    expect_freed(204, 3, descriptors[204].ack_taken, "cancel on lane 3 beside a prefetch on lane 2");
    queue_block(other);
    void'(send_block(3, 217, 1, 100, PROFILE_MIXED));
    drain();

    // after the first beat the cancel is ignored, and the ACK frees the new chain after the release
    block = make_block(0, 206, 0, lengths[6], PROFILE_MIXED);
    block.ack_when_first_out = 1;
    block.not_before = cycle + 200;
    send_prepare(block);
    queue_block(block);
    wait_released(block);
    wait_messages(206);
    drain();
    expect_free_pages("ACK after the first beat of descriptor 206");

    // a full lane queue: the ACK drops the PREPARE that waits for room, so it is served at once, and an ACK for
    // the head of the queue cancels it
    for (int i = 0; i < 4; i++) begin
      queued[i] = make_block(1, 207 + i, 0, lengths[7 + i], PROFILE_MIXED);
      send_prepare(queued[i]);
    end
    for (int i = 0; i < 4; i++)
      while (!queued[i].prepared)
        @(negedge clk);
    wait_cycles(300);
    phantom = send_prepare_only(1, 211);
    send_ack(211);
    wait_messages(211);
    if (!phantom.dropped)
      report_error("the PREPARE of descriptor 211 did not wait for room on lane 1");
    expect_freed(211, 1, descriptors[211].ack_taken, "ACK that drops the PREPARE of descriptor 211 waiting on lane 1");
    send_ack(207);
    wait_messages(207);
    expect_freed(207, 1, descriptors[207].ack_taken, "cancel of descriptor 207 at the head of a full queue on lane 1");
    for (int i = 1; i < 4; i++)
      queue_block(queued[i]);
    drain();

    // the same, with the blocks of the full queue coming after the ACK
    for (int i = 0; i < 4; i++) begin
      queued[i] = make_block(2, 212 + i, 0, lengths[12 + i], PROFILE_MIXED);
      send_prepare(queued[i]);
    end
    for (int i = 0; i < 4; i++)
      while (!queued[i].prepared)
        @(negedge clk);
    wait_cycles(300);
    phantom = send_prepare_only(2, 216);
    send_ack(216);
    wait_messages(216);
    if (!phantom.dropped)
      report_error("the PREPARE of descriptor 216 did not wait for room on lane 2");
    expect_freed(216, 2, descriptors[216].ack_taken, "ACK that drops the PREPARE of descriptor 216 waiting on lane 2");
    for (int i = 0; i < 4; i++)
      queue_block(queued[i]);
    drain();
    check_registers(1);

    // a PREPARE held in the page manager until the block before it is released, with the ACK behind it: the
    // PREPARE is dropped and the ACK frees the new chain at the release
    memory_latency_min = 150;
    memory_latency_max = 200;
    block = send_block(3, 218, 1, 300, PROFILE_MIXED);
    wait_final(block);
    phantom = send_prepare_only(0, 218);
    send_ack(218);
    wait_messages(218);
    if (!phantom.dropped)
      report_error("the PREPARE of descriptor 218 did not wait for the release of the block before it");
    drain();
    memory_latency_min = 8;
    memory_latency_max = 50;
    expect_free_pages("ACK that drops the PREPARE of descriptor 218 held until the release");

    // the head of three prepared on lane 0 is released while the two behind it wait, so that its ACK frees
    // its chain; three PREPAREs a round take the head through every entry of the lane's queue
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 3; i++)
        void'(send_block(0, 230 + i, 1, 120, PROFILE_MIXED));
      drain();
      block = make_block(0, 230, 0, 120, PROFILE_MIXED);
      send_prepare(block);
      queued[0] = send_prepare_only(0, 231);
      queued[1] = send_prepare_only(0, 232);
      while (!queued[1].prepared)
        @(negedge clk);
      wait_cycles(100);
      queue_block(block);
      wait_released(block);
      send_ack(230);
      wait_messages(230);
      expect_freed(230, 0, descriptors[230].ack_taken,
                   $sformatf("ACK of the head of three prepared on lane 0, round %0d", round));
      send_ack(231);
      send_ack(232);
      drain();
    end

    // an ACK while the first burst of a prefetch on lane 1 is out: the chain stays until the burst's beats are in,
    // which the memory holds back for 240 cycles
    // four rounds of one PREPARE each take the prefetch through every entry of lane 1's queue
    for (int round = 0; round < 4; round++) begin
      void'(send_block((round % 2) * 2, 234, 1, 600, PROFILE_MIXED));
      drain();
      register_read(REG_STATUS, data);
      free_before = int'(data[28:16]);
      requests_before = read_request_cycle.exists(234) ? read_request_cycle[234].size() : 0;
      beats_before = read_beats_seen.exists(234) ? read_beats_seen[234] : 0;
      memory_latency_min = 240;
      memory_latency_max = 240;
      phantom = send_prepare_only(1, 234);
      while (!read_request_cycle.exists(234) || read_request_cycle[234].size() == requests_before)
        @(negedge clk);
      memory_latency_min = 8;
      memory_latency_max = 50;
      wait_cycles((round % 2) * 20);
      send_ack(234);
      wait_messages(234);
      while (cycle < descriptors[234].ack_taken + CANCEL_BOUND + REGISTER_LAG)
        @(negedge clk);
      if (read_beats_seen.exists(234) && read_beats_seen[234] != beats_before)
        report_error($sformatf("round %0d: R beats of descriptor 234 came before the free pages were read", round));
      register_read(REG_STATUS, data);
      if (int'(data[28:16]) != free_before)
        report_error($sformatf("round %0d: STATUS.free_pages %0d in the read at cycle %0d, expected %0d: the chain of descriptor 234 was freed while the burst of its prefetch was still out",
                               round, data[28:16], ahb_list_cycle[0], free_before));
      expect_freed(234, 1, descriptors[234].ack_taken,
                   $sformatf("ACK while the first burst of the prefetch on lane 1 is out, round %0d", round));
      drain();
    end

    // every descriptor ACKed, where those ACKed before hold no chain any more and count as duplicates
    for (int i = 200; i <= 218; i++)
      send_ack(i);
    drain();
  endtask

  task automatic test_new_data_reuse();
    hsb_tb_block block;
    hsb_tb_block pair [2];
    logic [31:0] data;
    int free_before;

    memory_latency_min = 8;
    memory_latency_max = 40;
    cycle_limit = 100000;
    power_on();
    start_core(1);

    for (int i = 0; i < 6; i++)
      void'(send_block(i % 4, 50 + i, 1, 300 + 100 * i, PROFILE_LARGE));
    drain();
    check_registers(1);

    // new data on a descriptor that holds a chain, no ACK
    block = send_block(0, 50, 1, 500, PROFILE_MIXED);
    wait_released(block);
    drain();
    check_registers(1);
    void'(send_block(1, 50, 0, 500, PROFILE_MIXED));
    drain();

    // new data as soon as the ACK before it has been taken: the ACK frees the old chain and the new one stays
    send_ack(51);
    block = make_block(1, 51, 1, 300, PROFILE_MIXED);
    block.race_ok = 1;
    queue_block(block);
    drain();
    check_registers(1);

    // ACK that has taken effect before the new data
    register_read(REG_STATUS, data);
    free_before = int'(data[28:16]);
    send_ack(52);
    do begin
      register_read(REG_STATUS, data);
    end while (int'(data[28:16]) == free_before);
    block = send_block(2, 52, 1, 200, PROFILE_MIXED);
    drain();
    void'(send_block(3, 52, 0, 200, PROFILE_MIXED));
    drain();

    // ACK during the combine of new data: both chains are freed, so another ACK is a duplicate
    block = make_block(3, 53, 1, 600, PROFILE_MIXED);
    block.ack_when_first_out = 1;
    queue_block(block);
    drain();
    check_registers(1);
    send_ack(53);

    // ACKs during the long write-back tails of two blocks of one lane, new data on descriptors that hold chains
    void'(send_block(1, 56, 1, 40, PROFILE_MIXED));
    void'(send_block(3, 57, 1, 40, PROFILE_MIXED));
    drain();
    memory_latency_min = 150;
    memory_latency_max = 200;
    memory_ready_percent = 70;
    decoder_ready_percent = 60;
    pair[0] = make_block(2, 56, 1, 40, PROFILE_MIXED);
    pair[0].ack_when_final = 1;
    queue_block(pair[0]);
    pair[1] = make_block(2, 57, 1, 40, PROFILE_MIXED);
    pair[1].ack_when_final = 1;
    queue_block(pair[1]);
    for (int i = 0; i < 3; i++)
      void'(send_block(2, 70 + i, 1, 40, PROFILE_MIXED));
    drain();
    memory_latency_min = 8;
    memory_latency_max = 40;
    memory_ready_percent = 100;
    decoder_ready_percent = 100;
    check_registers(1);
    send_ack(56);
    send_ack(57);
    drain();

    // new data on the two descriptors of one word at once
    pair[0] = make_block(0, 54, 1, 400, PROFILE_MIXED);
    pair[1] = make_block(1, 55, 1, 400, PROFILE_MIXED);
    drain();
    pair[0].not_before = cycle + 10;
    pair[1].not_before = cycle + 10;
    queue_block(pair[0]);
    queue_block(pair[1]);
    drain();
    void'(send_block(2, 54, 0, 400, PROFILE_MIXED));
    void'(send_block(3, 55, 0, 400, PROFILE_MIXED));
    drain();
    void'(send_block(0, 51, 0, 300, PROFILE_MIXED));
  endtask

  task automatic test_rules();
    hsb_tb_block block;
    hsb_tb_block pair [4];
    hsb_tb_block queued [12];
    int target;

    memory_latency_min = 4;
    memory_latency_max = 40;
    cycle_limit = 120000;
    width_setting = 4;
    power_on();
    start_core(1);
    register_write(REG_IRQ_ENABLE, 32'h7);

    // registers
    ahb_list_offset[0] = REG_ID;
    ahb_list_write[0] = 0;
    ahb_list_size[0] = 3'd0;
    ahb_sequence(1, 0);
    if (ahb_list_status[0] != AHB_OKAY || ahb_list_rdata[0] !== 32'h48534201)
      report_error($sformatf("byte read of ID returns %h", ahb_list_rdata[0]));
    register_write(REG_ID, 32'h0);
    register_expect(REG_ID, 32'h48534201, "ID after a write");
    register_expect(12'h00c, 32'h0, "unmapped 0x00c");
    register_expect(12'h040, 32'h0, "unmapped 0x040");
    register_write(12'h028, 32'hffffffff);
    register_expect(12'h028, 32'h0, "unmapped 0x028");
    register_write(REG_BASE, 32'hfffe0000 | {15'b0, base_setting});
    register_expect(REG_BASE, {15'b0, base_setting}, "BASE upper bits");

    // beats outside a block pass unchanged
    for (int lane = 0; lane < 4; lane++) begin
      send_lone(lane, 0);
      send_lone(lane, 1);
    end
    drain();

    // length rules
    block = send_block(0, 60, 1, 40, PROFILE_MIXED);
    send_lone(0, 0);
    drain();
    void'(send_block(1, 60, 0, 20, PROFILE_MIXED));
    drain();
    void'(send_block(2, 60, 0, 60, PROFILE_MIXED));
    drain();
    set_control(7, 1);
    void'(send_block(3, 60, 0, 100, PROFILE_EDGE));
    drain();
    set_control(1, 1);
    void'(send_block(3, 60, 0, 64, PROFILE_EDGE));
    drain();
    void'(send_block(0, 60, 0, 2, PROFILE_EDGE));
    drain();

    // a short retransmission of a chain longer than the prefetch buffer
    set_control(6, 1);
    void'(send_block(1, 61, 1, 1584, PROFILE_LARGE));
    drain();
    block = make_block(1, 61, 0, 120, PROFILE_LARGE);
    send_prepare(block);
    queue_block(block);
    drain();
    block = send_block(2, 61, 0, 300, PROFILE_LARGE);
    expect_full_rate(block, "short retransmission of a long chain on lane 2");
    drain();

    // more such walks, from chains stored by lanes 0 and 1
    for (int round = 0; round < 4; round++) begin
      void'(send_block(round % 2, 94 + round, 1, 1584, PROFILE_LARGE));
      drain();
      block = send_block(2, 94 + round, 0, 300, PROFILE_LARGE);
      expect_full_rate(block, $sformatf("short retransmission of a long chain, round %0d", round));
      drain();
    end
    set_control(5, 1);

    // descriptors sharing a word, released in the same cycles
    for (int i = 0; i < 4; i++) begin
      pair[i] = make_block(i, 62 + i, 1, 120, PROFILE_MIXED);
      pair[i].not_before = cycle + 20;
      queue_block(pair[i]);
    end
    drain();
    for (int i = 0; i < 4; i++) begin
      pair[i] = make_block(i, 62 + (i ^ 1), 0, 120, PROFILE_MIXED);
      pair[i].not_before = cycle + 20;
      queue_block(pair[i]);
    end
    drain();
    send_ack(62);
    send_ack(63);
    send_ack(64);
    drain();
    check_registers(1);
    void'(send_block(3, 65, 0, 120, PROFILE_MIXED));
    for (int i = 0; i < 3; i++)
      void'(send_block(i, 62 + i, 1, 120, PROFILE_MIXED));
    drain();
    for (int i = 0; i < 4; i++)
      void'(send_block(i, 62 + (i ^ 1), 0, 120, PROFILE_MIXED));
    drain();

    // an ACK for a busy descriptor at either end of the table waits for the release and frees the new chain, also
    // while the prefetchers keep twelve more descriptors busy
    for (int end_index = 0; end_index < 2; end_index++) begin
      target = end_index == 0 ? 0 : DESCRIPTOR_COUNT - 1;
      for (int i = 0; i < 12; i++)
        void'(send_block(i % 4, 80 + i, 1, 8, PROFILE_MIXED));
      void'(send_block(0, target, 1, 64, PROFILE_MIXED));
      drain();
      for (int i = 0; i < 12; i++) begin
        queued[i] = make_block(i % 4, 80 + i, 0, 8, PROFILE_MIXED);
        send_prepare(queued[i]);
      end
      for (int i = 0; i < 12; i++)
        while (!queued[i].acquired)
          @(negedge clk);
      block = make_block(1, target, 1, 300, PROFILE_MIXED);
      queue_block(block);
      while (block.first_out < 0)
        @(negedge clk);
      wait_cycles(60);
      send_ack(target);
      wait_final(block);
      for (int i = 0; i < 12; i++)
        queue_block(queued[i]);
      drain();
      check_registers(1);
      send_ack(target);
      drain();
    end

    // messages
    queue_message(0, 70, 0, null);
    queue_message(4, 71, 0, null);
    queue_message(15, 72, 0, null);
    send_ack(73);
    queue_message(MSG_NACK, 74, 0, null);
    queue_message(MSG_NACK, 65, 0, null);
    drain();
    void'(send_block(1, 65, 0, 120, PROFILE_MIXED));
    drain();
    check_registers(1);
    clear_irq(3'b010);
    check_registers(1);

    // error responses set axi_error; the data is used as it came
    read_error_toggle = !read_error_toggle;
    write_error_toggle = !write_error_toggle;
    void'(send_block(2, 65, 0, 200, PROFILE_MIXED));
    drain();
    check_registers(1);
    clear_irq(3'b100);
    check_registers(1);

    // no block is taken while enable is 0
    set_control(5, 0);
    block = send_block(3, 66, 1, 8, PROFILE_MIXED);
    wait_cycles(200);
    if (block.first_out >= 0)
      report_error("a block was delivered with CONTROL.enable 0");
    set_control(5, 1);
    drain();
    void'(send_block(0, 66, 0, 8, PROFILE_MIXED));
  endtask

  // rounds of prepared blocks on every lane: the queues wrap, blocks come in order or out of it, and unprepared
  // blocks among them cancel the prepared ones ahead
  localparam int ROUND_POOL_FIRST = 1000;
  localparam int ROUND_POOL_SIZE = 12;

  function automatic int round_beats();
    if (stream_below(7, 100) < 80)
      return 2 + 2 * stream_below(7, 32);
    return 66 + 2 * stream_below(7, 168);
  endfunction

  function automatic int round_descriptor(input int lane, input int slot);
    return ROUND_POOL_FIRST + 16 * lane + slot;
  endfunction

  task automatic test_prepare_rounds();
    hsb_tb_block last [4][ROUND_POOL_SIZE];
    hsb_tb_block round [4][$];
    hsb_tb_block block;
    hsb_tb_block swap;
    int used [$];
    int slot;
    int count;
    int pick;

    memory_latency_min = 8;
    memory_latency_max = 60;
    memory_ready_percent = 85;
    decoder_ready_percent = 80;
    demap_gap_percent = 10;
    cycle_limit = 150000;
    power_on();
    start_core(1);

    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < ROUND_POOL_SIZE; k++)
        last[lane][k] = send_block(lane, round_descriptor(lane, k), 1, round_beats(), PROFILE_MIXED);
    drain();

    for (int number = 0; number < 16; number++) begin
      // up to four prepared on each lane, on descriptors whose last block has been released
      for (int lane = 0; lane < 4; lane++) begin
        round[lane].delete();
        used.delete();
        count = stream_below(7, 5);
        for (int attempt = 0; attempt < 24 && used.size() < count; attempt++) begin
          slot = stream_below(7, ROUND_POOL_SIZE);
          if (!(slot inside {used}) && last[lane][slot].released &&
              round_slot_quiet(round_descriptor(lane, slot)) && !descriptors[round_descriptor(lane, slot)].acknowledged)
            used.push_back(slot);
        end
        foreach (used[i]) begin
          block = make_block(lane, round_descriptor(lane, used[i]), 0, round_beats(), PROFILE_MIXED);
          block.ack_when_final = stream_below(7, 100) < 10;
          send_prepare(block);
          round[lane].push_back(block);
          last[lane][used[i]] = block;
        end
      end
      for (int lane = 0; lane < 4; lane++)
        foreach (round[lane][i])
          while (!round[lane][i].prepared)
            @(negedge clk);
      wait_cycles(64 + stream_below(7, 300));

      // the prepared blocks in order or shuffled, with up to two unprepared ones anywhere among them
      for (int lane = 0; lane < 4; lane++) begin
        if (stream_below(7, 100) < 60)
          for (int i = round[lane].size() - 1; i > 0; i--) begin
            pick = stream_below(7, i + 1);
            swap = round[lane][i];
            round[lane][i] = round[lane][pick];
            round[lane][pick] = swap;
          end
        count = stream_below(7, 3);
        for (int attempt = 0; attempt < 24 && count > 0; attempt++) begin
          slot = stream_below(7, ROUND_POOL_SIZE);
          if (round_slot_taken(round[lane], round_descriptor(lane, slot)) ||
              !round_slot_quiet(round_descriptor(lane, slot)))
            continue;
          block = make_block(lane, round_descriptor(lane, slot),
                             descriptors[round_descriptor(lane, slot)].acknowledged || stream_below(7, 2),
                             round_beats(), PROFILE_MIXED);
          round[lane].insert(stream_below(7, round[lane].size() + 1), block);
          last[lane][slot] = block;
          count--;
        end
        foreach (round[lane][i]) begin
          queue_block(round[lane][i]);
          if (stream_below(7, 100) < 15)
            send_lone(lane, stream_below(7, 2));
        end
      end
      for (int lane = 0; lane < 4; lane++)
        foreach (round[lane][i])
          wait_final(round[lane][i]);

      // an unprepared block of the next round may find its descriptor still being written back, so the lanes
      // are left to go idle only every fourth round, which then sets another width
      if (number % 4 == 3) begin
        drain();
        set_control(1 + stream_below(7, 7), 1);
        $display("INFO prepared round %0d done at cycle %0d", number, cycle);
      end
    end
    drain();

    // every chain of the pools that was not acknowledged as stored, then every chain freed
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < ROUND_POOL_SIZE; k++) begin
        block = last[lane][k];
        if (!descriptors[round_descriptor(lane, k)].acknowledged)
          void'(send_block(lane, round_descriptor(lane, k), 0, block.beats, PROFILE_SMALL));
      end
    drain();
    check_registers(1);
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < ROUND_POOL_SIZE; k++)
        send_ack(round_descriptor(lane, k));
  endtask

  // every beat of a short block from the demapper port to the decoder port within the bound of long blocks
  localparam int SHORT_BOUND = 10;
  int short_worst = 0;
  int short_last_worst = 0;
  int short_cases_over = 0;

  task automatic short_case(input string label, input hsb_tb_block blocks [$]);
    longint deadline;
    int worst;
    bit done;
    deadline = cycle + 4000;
    do begin
      @(negedge clk);
      done = 1;
      foreach (blocks[i])
        if (!blocks[i].finalized)
          done = 0;
    end while (!done && cycle < deadline);
    if (!done) begin
      report_error($sformatf("short blocks, %s: not delivered within 4000 cycles", label));
      dump_state();
      $display("BENCH FAIL");
      $finish;
    end
    worst = 0;
    foreach (blocks[i]) begin
      if (blocks[i].worst_latency > worst)
        worst = blocks[i].worst_latency;
      if (blocks[i].worst_latency > SHORT_BOUND)
        report_error($sformatf("short blocks, %s: a beat of %s took %0d cycles from the demapper port to the decoder port, above %0d",
                               label, blocks[i].name(), blocks[i].worst_latency, SHORT_BOUND));
    end
    short_last_worst = worst;
    if (worst > short_worst)
      short_worst = worst;
    if (worst > SHORT_BOUND)
      short_cases_over++;
    $display("INFO short blocks, %s: worst beat %0d cycles over %0d blocks", label, worst, blocks.size());
    short_settle(label);
  endtask

  task automatic short_settle(input string label);
    longint deadline;
    deadline = cycle + 4000;
    while (!bench_idle() && cycle < deadline)
      @(negedge clk);
    if (!bench_idle()) begin
      report_error($sformatf("short blocks, %s: delivered, but not written back and released within 4000 cycles",
                             label));
      dump_state();
      $display("BENCH FAIL");
      $finish;
    end
    wait_cycles(64);
  endtask

  // blocks held back until release_resident, retransmissions prepared
  int resident_base [int];

  function automatic hsb_tb_block short_block(input int lane, input int index, input bit new_data, input int beats);
    hsb_tb_block block;
    block = make_block(lane, index, new_data, beats, PROFILE_MIXED);
    block.not_before = cycle + 1000000;
    if (!new_data) begin
      resident_base[index] = read_beats_seen.exists(index) ? read_beats_seen[index] : 0;
      send_prepare(block);
    end
    queue_block(block);
    return block;
  endfunction

  // the blocks go back to back once every prepared one has all its lines in the prefetch buffer
  task automatic release_resident(input hsb_tb_block blocks [$]);
    hsb_tb_chain chain;
    foreach (blocks[i])
      if (!blocks[i].new_data) begin
        while (!blocks[i].prepared)
          @(negedge clk);
        chain = descriptors[blocks[i].descriptor].chain();
        if (chain != null)
          wait_read_beats(blocks[i].descriptor, resident_base[blocks[i].descriptor] + chain.line_count);
      end
    wait_cycles(40);
    foreach (blocks[i])
      blocks[i].not_before = cycle;
  endtask

  task automatic test_short_blocks();
    hsb_tb_block blocks [$];

    memory_latency_min = 8;
    memory_latency_max = 24;
    cycle_limit = 60000;
    power_on();
    start_core(1);

    // chains to retransmit
    for (int i = 0; i < 16; i++)
      void'(send_block(i % 4, 330 + i, 1, 2, PROFILE_MIXED));
    void'(send_block(0, 304, 1, 40, PROFILE_MIXED));
    drain();

    // one block at a time, new data
    for (int lane = 0; lane < 4; lane++) begin
      blocks.delete();
      blocks.push_back(send_block(lane, 300 + lane, 1, 2, PROFILE_MIXED));
      short_case($sformatf("2-beat new data alone on lane %0d", lane), blocks);
    end
    blocks.delete();
    blocks.push_back(send_block(0, 304, 1, 2, PROFILE_MIXED));
    short_case("2-beat new data on a descriptor that holds a chain", blocks);

    // one block at a time, prepared retransmissions with their lines resident
    for (int lane = 0; lane < 4; lane++) begin
      blocks.delete();
      blocks.push_back(short_block(lane, 330 + lane, 0, 2));
      release_resident(blocks);
      short_case($sformatf("2-beat prepared retransmission alone on lane %0d", lane), blocks);
    end

    // back to back on several descriptors
    blocks.delete();
    for (int i = 0; i < 8; i++)
      blocks.push_back(short_block(1, 310 + i, 1, 2));
    release_resident(blocks);
    short_case("2-beat new data back to back on 8 descriptors", blocks);

    blocks.delete();
    for (int i = 0; i < 4; i++)
      blocks.push_back(short_block(2, 334 + i, 0, 2));
    release_resident(blocks);
    short_case("2-beat prepared retransmissions back to back on 4 descriptors", blocks);

    blocks.delete();
    blocks.push_back(short_block(3, 360, 1, 2));
    blocks.push_back(short_block(3, 338, 0, 2));
    blocks.push_back(short_block(3, 361, 1, 4));
    blocks.push_back(short_block(3, 339, 0, 2));
    blocks.push_back(short_block(3, 362, 1, 2));
    release_resident(blocks);
    short_case("new data and prepared retransmissions of 2 and 4 beats, back to back", blocks);

    // back to back on one descriptor
    blocks.delete();
    for (int i = 0; i < 4; i++) begin
      blocks.push_back(short_block(0, 320, 1, 2));
      blocks[i].skip_gate = i > 0;
    end
    release_resident(blocks);
    short_case("2-beat new data back to back on one descriptor", blocks);

    blocks.delete();
    blocks.push_back(short_block(1, 340, 0, 2));
    blocks.push_back(short_block(1, 340, 1, 2));
    blocks[1].skip_gate = 1;
    release_resident(blocks);
    short_case("2-beat prepared retransmission and new data back to back on one descriptor", blocks);

    // twelve back to back on each lane alone, with every write answered one cycle after its line
    response_latency = 0;
    memory_ready_percent = 100;
    for (int lane = 0; lane < 4; lane++) begin
      blocks.delete();
      for (int i = 0; i < 12; i++)
        blocks.push_back(short_block(lane, 370 + 12 * lane + i, 1, 2));
      release_resident(blocks);
      short_case($sformatf("12 2-beat new-data blocks back to back on 12 descriptors, lane %0d", lane), blocks);
      $display("short_blocks lane %0d several_descriptors max_latency %0d", lane, short_last_worst);

      blocks.delete();
      for (int i = 0; i < 12; i++) begin
        blocks.push_back(short_block(lane, 420 + lane, 1, 2));
        blocks[i].skip_gate = i > 0;
      end
      release_resident(blocks);
      short_case($sformatf("12 2-beat new-data blocks back to back on one descriptor, lane %0d", lane), blocks);
      $display("short_blocks lane %0d one_descriptor max_latency %0d", lane, short_last_worst);
    end
    response_latency = -1;

    $display("INFO short blocks: worst beat %0d cycles, %0d cases above %0d", short_worst, short_cases_over,
             SHORT_BOUND);
  endtask

  // no message on its way and no block waiting, so that the bench knows what it holds
  function automatic bit round_slot_quiet(input int index);
    return pending_messages[index] == 0 && descriptors[index].user == null && descriptors[index].waiters_size() == 0 &&
           cycle - descriptors[index].ack_cycle >= RACE_WINDOW;
  endfunction

  function automatic bit round_slot_taken(input hsb_tb_block blocks [$], input int index);
    foreach (blocks[i])
      if (blocks[i].descriptor == index)
        return 1;
    return 0;
  endfunction

  initial begin
    longint unsigned seed_value;
    string name;
    if ($value$plusargs("test=%s", name))
      test_name = name;
    if ($value$plusargs("seed=%d", seed_value))
      seed = seed_value;
    trace_ahb = $test$plusargs("trace_ahb");
    trace_model = $test$plusargs("trace_model");
    for (int i = 0; i < 8; i++)
      streams[i] = seed_state(seed, 100 + i);
    memory_seed = 64'(seed) ^ 64'h5eed_0000_0000;
    fakeram_256x128_writes::enabled = 1;
    hclk_offset = 0.1 + 0.001 * real'(random_below(streams[7], 1800));
    base_setting = 17'(1 + random_below(streams[7], 131071));
    $display("INFO test %s seed %0d clk %.3f ns hclk %.3f ns", test_name, seed, clk_period, hclk_period);
    run_test();
  end

endmodule
