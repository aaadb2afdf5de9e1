`timescale 1ps/1ps

module hsb_page_manager_tb;

  import hsb_pkg::*;

  localparam longint WATCHDOG_CYCLES = 500000;
  localparam int REQUEST_TIMEOUT = 20000;
  localparam int QUIET_CYCLES = 64;
  localparam int POOL = 24;
  localparam int NOBODY = -1;

  // an ACK taken at the message port is cancelled in the lanes two edges later; the chain of a cancelled
  // prepared block is free at most 64 cycles after the ACK at the top's message port, which lies one
  // station before this port, or after the last R beat of the block's outstanding burst at the lane, and
  // the lane's share from the cancel at its port to its RELEASE is 4 cycles
  localparam int CANCEL_LATENCY = 2;
  localparam int CANCEL_BOUND = 64;
  localparam int STATION_CYCLES = 1;
  localparam int LANE_RELEASE_CYCLES = 4;

  // the message port is never stalled; the source holds one credit for each queue entry
  localparam int CREDITS = 8;

  logic         clk;
  logic         rst_n;
  logic [3:0]   lane_req_valid;
  logic [3:0]   lane_req_ready;
  logic [11:0]  lane_req_op;
  logic [191:0] lane_req_data;
  logic [3:0]   lane_rsp_valid;
  logic [135:0] lane_rsp_data;
  logic [3:0]   lane_prep_valid;
  logic [3:0]   lane_prep_ready;
  logic [47:0]  lane_prep_desc;
  logic [3:0]   lane_cancel_valid;
  logic [47:0]  lane_cancel_desc;
  logic         msg_valid;
  logic         msg_credit;
  logic [31:0]  msg_data;
  logic         stat_ready;
  logic [12:0]  stat_free_pages;
  logic [12:0]  stat_reserved_pages;
  logic         stat_unknown_msg;
  logic         stat_dup_ack;
  logic [3:0]   scan_out;

  hsb_page_manager dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .lane_req_valid(lane_req_valid),
    .lane_req_ready(lane_req_ready),
    .lane_req_op(lane_req_op),
    .lane_req_data(lane_req_data),
    .lane_rsp_valid(lane_rsp_valid),
    .lane_rsp_data(lane_rsp_data),
    .lane_prep_valid(lane_prep_valid),
    .lane_prep_ready(lane_prep_ready),
    .lane_prep_desc(lane_prep_desc),
    .lane_cancel_valid(lane_cancel_valid),
    .lane_cancel_desc(lane_cancel_desc),
    .msg_valid(msg_valid),
    .msg_credit(msg_credit),
    .msg_data(msg_data),
    .stat_ready(stat_ready),
    .stat_free_pages(stat_free_pages),
    .stat_reserved_pages(stat_reserved_pages),
    .stat_unknown_msg(stat_unknown_msg),
    .stat_dup_ack(stat_dup_ack)
  );

  // stimulus, changed only after a falling edge
  logic        drive_req_valid [4];
  logic [2:0]  drive_req_op [4];
  logic [47:0] drive_req_data [4];
  logic        drive_prep_ready [4];
  logic        drive_msg_valid;
  logic [31:0] drive_msg_data;

  for (genvar l = 0; l < 4; l++) begin : g_drive
    assign lane_req_valid[l] = drive_req_valid[l];
    assign lane_req_op[3*l +: 3] = drive_req_op[l];
    assign lane_req_data[48*l +: 48] = drive_req_data[l];
    assign lane_prep_ready[l] = drive_prep_ready[l];
  end

  assign msg_valid = drive_msg_valid;
  assign msg_data = drive_msg_data;

  real period_ns;

  initial begin
    period_ns = 0.678;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns * 500.0) clk = ~clk;
  end

  // samples at the rising edge, read after the next falling edge
  longint       cycle;
  logic [3:0]   s_req_xfer;
  logic [3:0]   s_req_ready;
  logic [3:0]   s_rsp_valid;
  logic [135:0] s_rsp_data;
  logic [3:0]   s_prep_valid;
  logic [3:0]   s_prep_xfer;
  logic [3:0]   s_prep_stall;
  logic [47:0]  s_prep_desc;
  logic [3:0]   s_cancel_valid;
  logic [47:0]  s_cancel_desc;
  logic         s_msg_xfer;
  logic         s_credit;
  int           credits;
  logic [31:0]  s_msg_data;
  logic         s_dup;
  logic         s_unknown;
  logic         s_stat_ready;
  logic [12:0]  s_free;
  logic [12:0]  s_reserved;

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    s_req_xfer <= lane_req_valid & lane_req_ready;
    s_req_ready <= lane_req_ready;
    s_rsp_valid <= lane_rsp_valid;
    s_rsp_data <= lane_rsp_data;
    s_prep_valid <= lane_prep_valid;
    s_prep_xfer <= lane_prep_valid & lane_prep_ready;
    s_prep_stall <= lane_prep_valid & ~lane_prep_ready;
    s_prep_desc <= lane_prep_desc;
    s_cancel_valid <= lane_cancel_valid;
    s_cancel_desc <= lane_cancel_desc;
    s_msg_xfer <= msg_valid;
    s_credit <= msg_credit;
    credits <= rst_n ? credits - int'(msg_valid) + int'(msg_credit) : CREDITS;
    s_msg_data <= msg_data;
    s_dup <= stat_dup_ack;
    s_unknown <= stat_unknown_msg;
    s_stat_ready <= stat_ready;
    s_free <= stat_free_pages;
    s_reserved <= stat_reserved_pages;
  end

  // errors and random numbers
  int          errors;
  int          checks;
  logic [31:0] random_state;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void expect_equal(longint got, longint want, string text);
    checks++;
    if (got != want) begin
      fail($sformatf("%s: got 0x%0h, expected 0x%0h", text, got, want));
    end
  endfunction

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 32'(limit));
  endfunction

  // reference model: tables, free list, reservations and busy descriptors
  logic [31:0] m_desc [4096];
  logic [15:0] m_link [4096];
  int          m_free [$];
  int          m_reserved;
  bit          m_busy [4096];
  int          m_busy_count;
  int          m_owner [4096];
  longint      m_busy_since [4096];

  // messages taken at the port and not yet known to be served
  typedef struct {
    logic [3:0] kind;
    int         desc;
    int         lane;
    longint     accepted;
    bit         served;
    bit         undecided;
  } message_t;

  message_t    m_messages [$];

  // PREPAREs dropped by a later ACK; one may still reach its lane up to the edge of that ACK's cancel
  typedef struct {
    int     desc;
    int     lane;
    longint deadline;
  } dropped_t;

  dropped_t    m_dropped [$];

  // cancels due from the ACKs taken
  typedef struct {
    int     desc;
    longint due;
  } cancel_t;

  cancel_t     m_cancels [$];
  longint      last_ack_edge;
  longint      last_cancel_edge;
  int          last_cancel_desc;

  // changes of the free page count and duplicate ACK pulses, in order, not yet explained
  typedef struct {
    bit     dup;
    int     delta;
    longint seen;
  } event_t;

  event_t      m_events [$];
  int          last_free;

  // the request each lane has outstanding
  bit          out_valid [4];
  logic [2:0]  out_op [4];
  logic [47:0] out_data [4];
  longint      out_taken [4];

  int          prepared [4][$];
  int          expected_unknown;
  int          seen_unknown;
  int          prepare_wait_limit;
  int          credit_wait_limit;
  int          latency_last;
  int          latency_min [8];
  int          latency_max [8];
  int          last_word;

  int          cover_pop_last;
  int          cover_append_empty;
  int          cover_held;
  int          cover_refused;
  int          cover_prep_stalled;
  int          cover_msg_full;
  int          cover_store_frees;
  int          cover_ack_frees;
  int          cover_same_word;
  int          cover_prep_dropped;
  int          cover_prep_dropped_sent;
  int          cover_cancels;
  int          bound_worst;

  // the tables and the free list as the initialisation leaves them
  function automatic void model_init();
    m_free.delete();
    m_messages.delete();
    m_dropped.delete();
    m_cancels.delete();
    m_events.delete();
    m_reserved = 0;
    m_busy_count = 0;
    for (int p = 0; p < 4096; p++) begin
      m_desc[p] = '0;
      m_link[p] = 16'((p + 1) % 4096);
      m_free.push_back(p);
      m_busy[p] = 1'b0;
      m_busy_since[p] = 0;
      m_owner[p] = NOBODY;
    end
    for (int l = 0; l < 4; l++) begin
      prepared[l].delete();
    end
  endfunction

  function automatic int model_available();
    return m_free.size() - m_reserved;
  endfunction

  function automatic int pending_acks();
    int count;
    count = 0;
    foreach (m_messages[i]) begin
      if (m_messages[i].kind == MSG_ACK) begin
        count++;
      end
    end
    return count + m_events.size();
  endfunction

  function automatic int chain_pages(logic [31:0] desc);
    return int'(m_link[desc[23:12]] >> 12);
  endfunction

  function automatic void model_free_chain(logic [31:0] old);
    int head;
    int tail;
    int pages;
    int page;
    int chain [$];
    head = int'(old[11:0]);
    tail = int'(old[23:12]);
    pages = chain_pages(old);
    if (pages == 0 || pages > 10) begin
      fail($sformatf("chain %0d..%0d has a page count of %0d", head, tail, pages));
      return;
    end
    page = head;
    for (int i = 0; i < pages; i++) begin
      chain.push_back(page);
      if (i < pages - 1) begin
        page = int'(m_link[page][11:0]);
      end
    end
    if (chain[chain.size() - 1] != tail) begin
      fail($sformatf("chain from %0d does not end at its tail %0d", head, tail));
    end
    m_link[tail] = '0;
    if (m_free.size() == 0) begin
      cover_append_empty++;
    end else begin
      m_link[m_free[m_free.size() - 1]] = {4'd0, 12'(head)};
    end
    foreach (chain[i]) begin
      m_free.push_back(chain[i]);
      m_owner[chain[i]] = NOBODY;
    end
  endfunction

  // a PREPARE that was served waits in its lane's port until it is taken
  function automatic void serve_prepare(int index);
    foreach (m_messages[i]) begin
      if (i != index && m_messages[i].served && m_messages[i].lane == m_messages[index].lane) begin
        fail($sformatf("two PREPAREs for lane %0d served before either was taken", m_messages[index].lane));
      end
    end
    m_messages[index].served = 1'b1;
  endfunction

  function automatic int find_message(longint accepted);
    foreach (m_messages[i]) begin
      if (m_messages[i].accepted == accepted) begin
        return i;
      end
    end
    return -1;
  endfunction

  // serve the messages for a descriptor that arrived before the given one, in order; a waiting ACK
  // among them was served already, so the oldest change not yet explained is its own, and the caller
  // explains it and calls again (the simulator cannot build the two functions calling each other)
  localparam int SERVE_FAILED = 0;
  localparam int SERVE_DONE = 1;
  localparam int SERVE_ACK_FIRST = 2;

  function automatic int serve_before(longint target);
    int desc;
    int index;
    int i;
    index = find_message(target);
    desc = m_messages[index].desc;
    i = 0;
    while (i < index) begin
      if (m_messages[i].desc == desc && !m_messages[i].served && !m_messages[i].undecided) begin
        if (m_messages[i].kind == MSG_NACK) begin
          if (m_desc[desc][31:29] == DESC_STORED) begin
            m_desc[desc][31:29] = DESC_NACKED;
          end
          m_messages.delete(i);
          index--;
          continue;
        end else if (m_messages[i].kind == MSG_PREPARE) begin
          serve_prepare(i);
        end else if (m_events.size() != 0) begin
          return SERVE_ACK_FIRST;
        end else begin
          fail($sformatf("messages for %0d served out of order", desc));
          return SERVE_FAILED;
        end
      end
      i++;
    end
    return SERVE_DONE;
  endfunction

  function automatic void drop_undecided(int desc);
    int i;
    i = 0;
    while (i < m_messages.size()) begin
      if (m_messages[i].desc == desc && m_messages[i].undecided) begin
        m_messages.delete(i);
        continue;
      end
      i++;
    end
  endfunction

  // a free count change or a duplicate pulse that no lane request explains comes from the one ACK waiting
  function automatic void explain_ack(event_t change);
    int index;
    int desc;
    longint key;
    logic [31:0] old;
    index = -1;
    foreach (m_messages[i]) begin
      if (index < 0 && m_messages[i].kind == MSG_ACK) begin
        index = i;
      end
    end
    if (index < 0) begin
      fail(change.dup ? "duplicate ACK pulse with no ACK waiting" : $sformatf("free pages changed by %0d with no ACK waiting", change.delta));
      return;
    end
    desc = m_messages[index].desc;
    key = m_messages[index].accepted;
    if (serve_before(key) != SERVE_DONE) begin
      fail($sformatf("messages before the ACK of %0d not served in order", desc));
      return;
    end
    index = find_message(key);
    if (m_busy[desc]) begin
      fail($sformatf("ACK for busy descriptor %0d served", desc));
    end
    old = m_desc[desc];
    if (old[31:29] == DESC_EMPTY) begin
      if (!change.dup) begin
        fail($sformatf("free pages changed by %0d for an ACK of empty descriptor %0d", change.delta, desc));
      end
    end else begin
      if (change.dup) begin
        fail($sformatf("duplicate ACK pulse for descriptor %0d, which holds a chain", desc));
      end else begin
        expect_equal(change.delta, chain_pages(old), $sformatf("pages freed by the ACK of %0d", desc));
      end
      model_free_chain(old);
      cover_ack_frees++;
    end
    m_desc[desc] = '0;
    m_messages.delete(index);
    drop_undecided(desc);
  endfunction

  function automatic void explain_events();
    while (m_events.size() != 0) begin
      explain_ack(m_events.pop_front());
    end
  endfunction

  // messages for a descriptor that must have been served before a granted ACQUIRE
  function automatic void serve_for_acquire(int desc, longint taken, logic [31:0] seen);
    int i;

    // an undecided NACK was served on a stored chain only if the descriptor shows it
    if (m_desc[desc][31:29] == DESC_STORED && seen[31:29] == DESC_NACKED) begin
      foreach (m_messages[j]) begin
        if (m_messages[j].desc == desc && m_messages[j].undecided) begin
          m_desc[desc][31:29] = DESC_NACKED;
        end
      end
    end
    drop_undecided(desc);

    i = 0;
    while (i < m_messages.size()) begin
      if (m_messages[i].desc == desc && !m_messages[i].served && m_messages[i].accepted <= taken) begin
        if (m_messages[i].kind == MSG_ACK) begin
          fail($sformatf("ACQUIRE %0d granted with an ACK held for it", desc));
          m_messages.delete(i);
          continue;
        end else if (m_messages[i].kind == MSG_NACK) begin
          if (m_desc[desc][31:29] == DESC_STORED) begin
            m_desc[desc][31:29] = DESC_NACKED;
          end
          m_messages.delete(i);
          continue;
        end else begin
          serve_prepare(i);
        end
      end
      i++;
    end

    // later NACKs may have been served first; the descriptor returned tells
    i = 0;
    while (i < m_messages.size() && seen != m_desc[desc]) begin
      if (m_messages[i].desc == desc && !m_messages[i].served) begin
        if (m_messages[i].kind == MSG_NACK) begin
          if (m_desc[desc][31:29] == DESC_STORED) begin
            m_desc[desc][31:29] = DESC_NACKED;
          end
          m_messages.delete(i);
          continue;
        end else if (m_messages[i].kind == MSG_PREPARE) begin
          serve_prepare(i);
        end else begin
          break;
        end
      end
      i++;
    end

    // a later NACK that would change nothing now may have been served now or may be held until the release
    if (m_desc[desc][31:29] != DESC_STORED) begin
      foreach (m_messages[j]) begin
        if (m_messages[j].desc == desc && !m_messages[j].served && m_messages[j].kind == MSG_NACK) begin
          m_messages[j].undecided = 1'b1;
        end
      end
    end
  endfunction

  function automatic bit message_waiting(int desc);
    foreach (m_messages[i]) begin
      if (m_messages[i].desc == desc && !m_messages[i].served) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void count_same_word(int word);
    if (word == last_word) begin
      cover_same_word++;
    end
    last_word = word;
  endfunction

  // one lane request, applied when its response is seen; the messages served before it are applied first
  function automatic void model_response(int lane, logic [33:0] rsp);
    logic [2:0]  op;
    logic [47:0] data;
    int          desc;
    int          page;
    bit          reserve;
    bit          own_event;
    event_t      own;
    logic [31:0] old;

    op = out_op[lane];
    data = out_data[lane];
    desc = int'(data[11:0]);
    old = m_desc[desc];
    own_event = (op == PM_ALLOC) ||
                (op == PM_RELEASE && data[46:45] != RELEASE_KEEP && old[31:29] != DESC_EMPTY);
    if (own_event) begin
      if (m_events.size() == 0) begin
        fail($sformatf("no change of the free pages for the lane %0d request", lane));
        own_event = 1'b0;
      end else begin
        own = m_events.pop_back();
      end
    end
    explain_events();

    case (op)
      PM_ACQUIRE: begin
        if (rsp[32]) begin
          serve_for_acquire(desc, out_taken[lane], rsp[31:0]);
          if (m_busy[desc] || m_busy_count >= 16) begin
            fail($sformatf("ACQUIRE %0d granted while busy or with the busy set full", desc));
          end
          reserve = data[47] && model_available() >= 10;
          expect_equal(rsp, {reserve, 1'b1, m_desc[desc]}, $sformatf("ACQUIRE %0d response", desc));
          m_busy[desc] = 1'b1;
          m_busy_since[desc] = cycle;
          m_busy_count++;
          if (reserve) begin
            m_reserved += 10;
          end
          count_same_word(desc >> 1);
        end else begin
          cover_refused++;
          if (!m_busy[desc] && m_busy_count < 16 && !message_waiting(desc)) begin
            fail($sformatf("ACQUIRE %0d refused without cause", desc));
          end
          expect_equal(rsp, 34'd0, "refused ACQUIRE response");
        end
      end
      PM_RESERVE: begin
        reserve = model_available() >= 10;
        expect_equal(rsp, {reserve, 33'd0}, "RESERVE response");
        if (reserve) begin
          m_reserved += 10;
        end
      end
      PM_ALLOC: begin
        if (m_free.size() == 0 || m_reserved == 0) begin
          fail("ALLOC without a reserved free page");
        end else begin
          if (m_free.size() == 1) begin
            cover_pop_last++;
          end
          page = m_free.pop_front();
          m_reserved--;
          m_owner[page] = lane;
          expect_equal(rsp, 34'(page), "ALLOC page");
          if (own_event) begin
            expect_equal(own.delta, -1, "free pages change of ALLOC");
          end
        end
      end
      PM_LINK_READ: begin
        expect_equal(rsp, {18'd0, m_link[desc]}, $sformatf("LINK_READ %0d", desc));
        count_same_word(8192 + (desc >> 2));
      end
      PM_LINK_WRITE: begin
        expect_equal(rsp, 34'd0, "LINK_WRITE response");
        m_link[desc] = {4'd0, data[23:12]};
        count_same_word(8192 + (desc >> 2));
      end
      PM_RELEASE: begin
        expect_equal(rsp, 34'd0, "RELEASE response");
        release_nacks(desc, data[46:45]);
        if (!m_busy[desc]) begin
          fail($sformatf("bench released %0d without holding it", desc));
        end
        if (data[46:45] != RELEASE_KEEP && old[31:29] != DESC_EMPTY) begin
          if (own_event) begin
            expect_equal(own.delta, chain_pages(old), $sformatf("pages freed by the RELEASE of %0d", desc));
          end
          model_free_chain(old);
          if (data[46:45] == RELEASE_STORE) begin
            cover_store_frees++;
          end
        end
        if (data[46:45] == RELEASE_STORE) begin
          m_reserved -= 10 - int'(data[44:41]);
          m_link[data[35:24]] = {data[44:41], 12'd0};
          m_desc[desc] = {DESC_STORED, data[40:36], data[35:24], data[23:12]};
          for (int p = 0; p < 4096; p++) begin
            if (m_owner[p] == lane) begin
              m_owner[p] = NOBODY;
            end
          end
        end else if (data[46:45] == RELEASE_CLEAR) begin
          m_desc[desc] = '0;
        end
        m_busy[desc] = 1'b0;
        m_busy_count--;
        count_same_word(desc >> 1);
      end
      default: begin
        expect_equal(rsp, 34'd0, "response to an undefined op");
      end
    endcase

    expect_equal(s_free, m_free.size(), "free pages at a response");
    expect_equal(s_reserved, m_reserved, "reserved pages at a response");
    last_free = int'(s_free);
  endfunction

  // an ACK drops every PREPARE of its descriptor that arrived before it and has not reached its lane
  function automatic void drop_prepares(int desc, longint deadline);
    int i;
    i = 0;
    while (i < m_messages.size()) begin
      if (m_messages[i].kind == MSG_PREPARE && m_messages[i].desc == desc) begin
        m_dropped.push_back('{desc, m_messages[i].lane, deadline});
        m_messages.delete(i);
        cover_prep_dropped++;
        continue;
      end
      i++;
    end
  endfunction

  // a PREPARE taken by lane L
  function automatic void model_prepare(int lane, int desc);
    int index;
    int status;
    longint key;

    // one dropped by an ACK may still be taken with the cancel, which the lane compares against it
    foreach (m_dropped[i]) begin
      if (m_dropped[i].lane == lane && m_dropped[i].desc == desc) begin
        if (cycle > m_dropped[i].deadline) begin
          fail($sformatf("PREPARE %0d taken by lane %0d after the cancel of a later ACK", desc, lane));
        end
        m_dropped.delete(i);
        cover_prep_dropped_sent++;
        return;
      end
    end

    index = -1;
    foreach (m_messages[i]) begin
      if (index < 0 && m_messages[i].served && m_messages[i].lane == lane && m_messages[i].kind == MSG_PREPARE) begin
        index = i;
      end
    end
    if (index >= 0 && m_messages[index].desc != desc) begin
      fail($sformatf("lane %0d took PREPARE %0d before PREPARE %0d, which was served first", lane, desc,
                     m_messages[index].desc));
      return;
    end
    if (index < 0) begin
      foreach (m_messages[i]) begin
        if (index < 0 && m_messages[i].kind == MSG_PREPARE && m_messages[i].lane == lane &&
            m_messages[i].desc == desc) begin
          index = i;
        end
      end
      if (index < 0) begin
        fail($sformatf("unexpected PREPARE %0d on lane %0d", desc, lane));
        return;
      end
      for (int i = 0; i < index; i++) begin
        if (m_messages[i].kind == MSG_PREPARE && m_messages[i].lane == lane && !m_messages[i].served) begin
          fail($sformatf("PREPARE %0d for lane %0d passed the older PREPARE %0d", desc, lane, m_messages[i].desc));
        end
      end
      key = m_messages[index].accepted;
      status = serve_before(key);
      while (status == SERVE_ACK_FIRST) begin
        explain_ack(m_events.pop_front());
        status = serve_before(key);
      end
      if (status == SERVE_FAILED) begin
        return;
      end
      index = find_message(key);
    end
    if (m_busy[desc] && m_messages[index].accepted > m_busy_since[desc]) begin
      fail($sformatf("PREPARE %0d forwarded while the descriptor is busy", desc));
    end
    if (prepare_wait_limit > 0 && cycle - m_messages[index].accepted > prepare_wait_limit) begin
      fail($sformatf("PREPARE %0d waited %0d cycles", desc, cycle - m_messages[index].accepted));
    end
    m_messages.delete(index);
    prepared[lane].push_back(desc);
  endfunction

  // the messages still waiting when the page manager is quiet: NACKs were served unseen unless an older
  // message for their descriptor is held, and a PREPARE that was served has left the queue
  function automatic void settle();
    int i;
    bit blocked [4096];
    explain_events();
    foreach (blocked[d]) begin
      blocked[d] = 1'b0;
    end
    i = 0;
    while (i < m_messages.size()) begin
      if (m_messages[i].undecided) begin
        if (!m_busy[m_messages[i].desc] && m_desc[m_messages[i].desc][31:29] != DESC_STORED) begin
          m_messages.delete(i);
          continue;
        end
      end else if (!blocked[m_messages[i].desc] && !m_messages[i].served && m_messages[i].kind == MSG_NACK) begin
        if (m_desc[m_messages[i].desc][31:29] == DESC_STORED) begin
          m_desc[m_messages[i].desc][31:29] = DESC_NACKED;
        end
        m_messages.delete(i);
        continue;
      end else if (!m_messages[i].served) begin
        blocked[m_messages[i].desc] = 1'b1;
      end
      i++;
    end
  endfunction

  // a NACK with no older message held for its descriptor may be served before or after a release
  function automatic void release_nacks(int desc, logic [1:0] action);
    int i;
    i = 0;
    while (i < m_messages.size()) begin
      if (m_messages[i].desc == desc && !m_messages[i].served && !m_messages[i].undecided) begin
        if (m_messages[i].kind != MSG_NACK) begin
          return;
        end
        if (action == RELEASE_CLEAR) begin
          m_messages.delete(i);
          continue;
        end
        if (action == RELEASE_STORE) begin
          m_messages[i].undecided = 1'b1;
        end
      end
      i++;
    end
  endfunction

  // every page in exactly one chain, the free list or a lane's open block
  function automatic void check_ownership();
    int seen [4096];
    int page;
    int pages;
    foreach (seen[p]) begin
      seen[p] = 0;
    end
    foreach (m_free[i]) begin
      seen[m_free[i]]++;
      checks++;
      if (m_link[m_free[i]] >> 12 != 0) begin
        fail($sformatf("free page %0d has a page count in its link", m_free[i]));
      end
      if (i + 1 < m_free.size() && int'(m_link[m_free[i]][11:0]) != m_free[i + 1]) begin
        fail($sformatf("free page %0d does not link to the next free page", m_free[i]));
      end
    end
    for (int d = 0; d < 4096; d++) begin
      if (m_desc[d][31:29] != DESC_EMPTY) begin
        pages = chain_pages(m_desc[d]);
        page = int'(m_desc[d][11:0]);
        for (int i = 0; i < pages; i++) begin
          seen[page]++;
          if (i < pages - 1) begin
            page = int'(m_link[page][11:0]);
          end
        end
        if (page != int'(m_desc[d][23:12])) begin
          fail($sformatf("descriptor %0d chain does not end at its tail", d));
        end
      end
    end
    for (int p = 0; p < 4096; p++) begin
      if (m_owner[p] != NOBODY) begin
        seen[p]++;
      end
    end
    for (int p = 0; p < 4096; p++) begin
      checks++;
      if (seen[p] != 1) begin
        fail($sformatf("page %0d is owned %0d times", p, seen[p]));
      end
    end
  endfunction

  // port activity after every rising edge
  bit          checking;
  longint      last_activity;
  bit          cancel_desc_known;
  logic [47:0] cancel_desc_held;

  always @(negedge clk) begin
    // the cancel descriptor moves only with a cancel
    if (checking) begin
      if (cancel_desc_known && s_cancel_valid == 4'd0 && s_cancel_desc !== cancel_desc_held) begin
        fail($sformatf("cancel descriptor changed from 0x%0h to 0x%0h with no cancel", cancel_desc_held,
                       s_cancel_desc));
      end
      cancel_desc_known = 1'b1;
      cancel_desc_held = s_cancel_desc;
    end else begin
      cancel_desc_known = 1'b0;
    end

    if (checking) begin
      // one cancel for every ACK taken, the same on all four lanes
      if (s_cancel_valid != 4'd0) begin
        if (s_cancel_valid != 4'hf) begin
          fail($sformatf("cancel on lanes %b only", s_cancel_valid));
        end
        for (int l = 1; l < 4; l++) begin
          if (s_cancel_desc[12*l +: 12] != s_cancel_desc[11:0]) begin
            fail($sformatf("cancel for %0d on lane 0 and %0d on lane %0d", s_cancel_desc[11:0],
                           s_cancel_desc[12*l +: 12], l));
          end
        end
        if (m_cancels.size() == 0 || m_cancels[0].due != cycle || m_cancels[0].desc != int'(s_cancel_desc[11:0])) begin
          fail($sformatf("cancel for %0d with no ACK taken %0d edges before", s_cancel_desc[11:0], CANCEL_LATENCY));
        end else begin
          void'(m_cancels.pop_front());
        end
        last_cancel_edge = cycle;
        last_cancel_desc = int'(s_cancel_desc[11:0]);
        cover_cancels++;
        last_activity = cycle;
      end
      while (m_cancels.size() != 0 && m_cancels[0].due < cycle) begin
        fail($sformatf("no cancel for the ACK of %0d", m_cancels[0].desc));
        void'(m_cancels.pop_front());
      end

      if (int'(s_free) != last_free) begin
        m_events.push_back('{1'b0, int'(s_free) - last_free, cycle});
        last_free = int'(s_free);
        last_activity = cycle;
      end
      if (s_dup) begin
        m_events.push_back('{1'b1, 0, cycle});
        last_activity = cycle;
      end

      for (int l = 0; l < 4; l++) begin
        if (s_rsp_valid[l]) begin
          if (!out_valid[l]) begin
            fail($sformatf("response on lane %0d without a request", l));
          end else begin
            model_response(l, s_rsp_data[34*l +: 34]);
            out_valid[l] = 1'b0;
          end
          last_activity = cycle;
        end
      end

      if (s_msg_xfer) begin
        if (s_msg_data[31:28] == MSG_ACK || s_msg_data[31:28] == MSG_NACK || s_msg_data[31:28] == MSG_PREPARE) begin
          if (m_busy[s_msg_data[11:0]]) begin
            cover_held++;
          end
          if (s_msg_data[31:28] == MSG_ACK) begin
            drop_prepares(int'(s_msg_data[11:0]), cycle + CANCEL_LATENCY);
            m_cancels.push_back('{int'(s_msg_data[11:0]), cycle + CANCEL_LATENCY});
            last_ack_edge = cycle;
          end
          m_messages.push_back('{s_msg_data[31:28], int'(s_msg_data[11:0]), int'(s_msg_data[25:24]), cycle, 1'b0, 1'b0});
        end else begin
          expected_unknown++;
        end
        last_activity = cycle;
      end

      for (int l = 0; l < 4; l++) begin
        if (s_prep_xfer[l]) begin
          model_prepare(l, int'(s_prep_desc[12*l +: 12]));
          last_activity = cycle;
        end
      end
      while (m_dropped.size() != 0 && m_dropped[0].deadline < cycle) begin
        void'(m_dropped.pop_front());
      end

      if (s_unknown) begin
        seen_unknown++;
      end
      if (|s_prep_stall) begin
        cover_prep_stalled++;
      end
      if (credits == 0 && s_stat_ready) begin
        cover_msg_full++;
      end
      if (credits > CREDITS || credits < 0) begin
        fail($sformatf("%0d credits at the message source", credits));
      end
    end
  end

  // prepare ports: 0 random, 1 held low, 2 held high
  int prep_mode [4];

  always @(negedge clk) begin
    for (int l = 0; l < 4; l++) begin
      case (prep_mode[l])
        1: drive_prep_ready[l] = 1'b0;
        2: drive_prep_ready[l] = 1'b1;
        default: drive_prep_ready[l] = (random_below(10) < 6);
      endcase
    end
  end

  task automatic finish_bench();
    $display("checks %0d, errors %0d", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail("watchdog expired");
    finish_bench();
  end

  // lane requests
  task automatic request(input int lane, input logic [2:0] op, input logic [47:0] data, output logic [33:0] rsp);
    longint start;
    drive_req_valid[lane] = 1'b1;
    drive_req_op[lane] = op;
    drive_req_data[lane] = data;
    start = cycle;
    do begin
      @(negedge clk);
      if (cycle - start > REQUEST_TIMEOUT) begin
        fail($sformatf("lane %0d request not taken", lane));
        finish_bench();
      end
    end while (!s_req_xfer[lane]);
    drive_req_valid[lane] = 1'b0;
    drive_req_op[lane] = 3'd0;
    drive_req_data[lane] = '0;
    out_valid[lane] = 1'b1;
    out_op[lane] = op;
    out_data[lane] = data;
    out_taken[lane] = cycle;
    do begin
      @(negedge clk);
      if (cycle - out_taken[lane] > REQUEST_TIMEOUT) begin
        fail($sformatf("lane %0d has no response", lane));
        finish_bench();
      end
    end while (!s_rsp_valid[lane]);
    rsp = s_rsp_data[34*lane +: 34];
    latency_last = int'(cycle - out_taken[lane]);
    if (latency_last < latency_min[op]) begin
      latency_min[op] = latency_last;
    end
    if (latency_last > latency_max[op]) begin
      latency_max[op] = latency_last;
    end
  endtask

  function automatic logic [47:0] fields(int desc, int next, int tail, int lines, int used, logic [1:0] action,
                                         bit reserve);
    return {reserve, action, 4'(used), 5'(lines), 12'(tail), 12'(next), 12'(desc)};
  endfunction

  task automatic acquire(input int lane, input int desc, input bit reserve, output bit granted, output bit reserved,
                         output logic [31:0] value);
    logic [33:0] rsp;
    request(lane, PM_ACQUIRE, fields(desc, 0, 0, 0, 0, 2'd0, reserve), rsp);
    granted = rsp[32];
    reserved = rsp[33];
    value = rsp[31:0];
  endtask

  task automatic acquire_wait(input int lane, input int desc, input bit reserve, output bit reserved,
                              output logic [31:0] value);
    bit granted;
    do begin
      acquire(lane, desc, reserve, granted, reserved, value);
      if (!granted) begin
        repeat (1 + random_below(16)) @(negedge clk);
      end
    end while (!granted);
  endtask

  task automatic reserve_pages(input int lane, output bit granted);
    logic [33:0] rsp;
    request(lane, PM_RESERVE, '0, rsp);
    granted = rsp[33];
  endtask

  task automatic alloc(input int lane, output int page);
    logic [33:0] rsp;
    request(lane, PM_ALLOC, '0, rsp);
    page = int'(rsp[11:0]);
  endtask

  task automatic link_read(input int lane, input int page, output logic [15:0] link);
    logic [33:0] rsp;
    request(lane, PM_LINK_READ, fields(page, 0, 0, 0, 0, 2'd0, 1'b0), rsp);
    link = rsp[15:0];
  endtask

  task automatic link_write(input int lane, input int page, input int next);
    logic [33:0] rsp;
    request(lane, PM_LINK_WRITE, fields(page, next, 0, 0, 0, 2'd0, 1'b0), rsp);
  endtask

  task automatic release_desc(input int lane, input int desc, input logic [1:0] action, input int head, input int tail,
                              input int lines, input int used);
    logic [33:0] rsp;
    request(lane, PM_RELEASE, fields(desc, head, tail, lines, used, action, 1'b0), rsp);
  endtask

  task automatic stall(input int limit);
    repeat (random_below(limit + 1)) @(negedge clk);
  endtask

  // read a stored chain as the prefetcher does
  task automatic walk_chain(input int lane, input logic [31:0] desc);
    int page;
    int pages;
    logic [15:0] link;
    page = int'(desc[11:0]);
    pages = 1;
    while (page != int'(desc[23:12]) && pages <= 10) begin
      link_read(lane, page, link);
      page = int'(link[11:0]);
      pages++;
      stall(2);
    end
    link_read(lane, page, link);
    expect_equal(link[15:12], pages, "page count in the tail link");
  endtask

  // allocate and link pages, then store the block
  task automatic store_block(input int lane, input int desc, input int pages, input int max_stall);
    int page;
    int head;
    int previous;
    head = 0;
    previous = 0;
    for (int i = 0; i < pages; i++) begin
      alloc(lane, page);
      if (i == 0) begin
        head = page;
      end else begin
        link_write(lane, previous, page);
      end
      previous = page;
      stall(max_stall);
    end
    release_desc(lane, desc, RELEASE_STORE, head, previous, random_below(32), pages);
  endtask

  // one block as a lane runs it
  task automatic lane_block(input int lane, input int desc);
    bit reserve_first;
    bit reserved;
    logic [31:0] value;
    bit new_data;
    reserve_first = random_below(2) == 1;
    acquire_wait(lane, desc, reserve_first, reserved, value);
    if (!reserve_first && random_below(4) != 0) begin
      stall(4);
      reserve_pages(lane, reserved);
    end
    new_data = random_below(3) == 0;
    if (!new_data && value[31:29] != DESC_EMPTY) begin
      walk_chain(lane, value);
    end
    stall(30);
    if (reserved) begin
      store_block(lane, desc, 1 + random_below(10), 6);
    end else begin
      release_desc(lane, desc, new_data ? RELEASE_CLEAR : RELEASE_KEEP, 0, 0, 0, 0);
    end
  endtask

  task automatic lane_random(input int lane, input int blocks);
    int desc;
    for (int b = 0; b < blocks; b++) begin
      if (prepared[lane].size() != 0 && random_below(2) == 0) begin
        desc = prepared[lane].pop_front();
      end else begin
        desc = random_below(POOL);
      end
      lane_block(lane, desc);
      stall(20);
    end
  endtask

  // message source; one ACK at a time, so that the free count tells which ACK was served
  task automatic send_message(input logic [3:0] kind, input int lane, input int desc);
    longint start;
    start = cycle;
    while (credits == 0) begin
      @(negedge clk);
      if (credit_wait_limit > 0 && cycle - start > credit_wait_limit) begin
        fail($sformatf("no credit for a message for %0d in %0d cycles", desc, credit_wait_limit));
        credit_wait_limit = 0;
      end
      if (cycle - start > REQUEST_TIMEOUT) begin
        fail("no credit returned for a message");
        finish_bench();
      end
    end
    drive_msg_valid = 1'b1;
    drive_msg_data = {kind, 2'(random_below(4)), 2'(lane), 12'(random_below(4096)), 12'(desc)};
    @(negedge clk);
    drive_msg_valid = 1'b0;

    // let the checker record an ACK before the next look at the model
    if (kind == MSG_ACK) begin
      @(negedge clk);
    end
  endtask

  task automatic message_random(input int count);
    int pick;
    for (int i = 0; i < count; i++) begin
      pick = random_below(20);
      if (pick < 8 && pending_acks() == 0) begin
        send_message(MSG_ACK, 0, random_below(POOL));
      end else if (pick < 13) begin
        send_message(MSG_NACK, 0, random_below(POOL));
      end else if (pick < 19) begin
        send_message(MSG_PREPARE, random_below(4), random_below(POOL));
      end else begin
        send_message(4'(4 + random_below(12)), 0, random_below(POOL));
      end
      if (random_below(4) == 0) begin
        stall(60);
      end
    end
  endtask

  // lane and message workers; the sequencer hands each a job and waits until all of them are done
  localparam int WORKERS = 5;
  localparam int MESSAGE_WORKER = 4;

  typedef enum int {
    JOB_ACQUIRE,
    JOB_ACQUIRE_RETRY,
    JOB_ACQUIRE_TRY,
    JOB_ALLOC,
    JOB_LINK_WRITE,
    JOB_RELEASE,
    JOB_FILL,
    JOB_RANDOM,
    JOB_MESSAGE,
    JOB_MESSAGES
  } job_kind_t;

  typedef struct {
    job_kind_t  kind;
    int         delay;
    int         desc;
    int         count;
    bit         reserve;
    logic [1:0] action;
    int         head;
    int         tail;
    int         lines;
    int         used;
    logic [3:0] message;
    int         lane;
  } job_t;

  job_t               jobs [WORKERS];
  logic [WORKERS-1:0] job_busy;
  bit                 job_reserved [WORKERS];
  logic [31:0]        job_value [WORKERS];
  int                 job_page [WORKERS];
  int                 job_tries [WORKERS];

  function automatic job_t new_job(job_kind_t kind, int desc);
    job_t job;
    job.kind = kind;
    job.delay = 0;
    job.desc = desc;
    job.count = 1;
    job.reserve = 1'b0;
    job.action = RELEASE_KEEP;
    job.head = 0;
    job.tail = 0;
    job.lines = 0;
    job.used = 0;
    job.message = '0;
    job.lane = 0;
    return job;
  endfunction

  task automatic start_job(input int worker, input job_t job);
    if (job_busy[worker]) begin
      fail($sformatf("worker %0d given a job while busy", worker));
    end
    jobs[worker] = job;
    job_busy[worker] = 1'b1;
  endtask

  task automatic finish_jobs();
    wait (job_busy == '0);
  endtask

  task automatic run_job(input int worker);
    job_t        job;
    bit          granted;
    bit          reserved;
    logic [31:0] value;
    int          page;
    int          tries;
    job = jobs[worker];
    granted = 1'b0;
    reserved = 1'b0;
    value = '0;
    page = 0;
    tries = 0;
    repeat (job.delay) @(negedge clk);
    case (job.kind)
      JOB_ACQUIRE: begin
        for (int i = 0; i < job.count; i++) begin
          acquire_wait(worker, job.desc + i, job.reserve, reserved, value);
        end
        granted = 1'b1;
      end
      JOB_ACQUIRE_RETRY: begin
        do begin
          acquire(worker, job.desc, job.reserve, granted, reserved, value);
          tries++;
        end while (!granted);
      end
      JOB_ACQUIRE_TRY: begin
        acquire(worker, job.desc, job.reserve, granted, reserved, value);
        if (granted) begin
          repeat (20) @(negedge clk);
          release_desc(worker, job.desc, RELEASE_KEEP, 0, 0, 0, 0);
        end
      end
      JOB_ALLOC: begin
        alloc(worker, page);
      end
      JOB_LINK_WRITE: begin
        link_write(worker, job.desc, job.head);
      end
      JOB_RELEASE: begin
        for (int i = 0; i < job.count; i++) begin
          release_desc(worker, job.desc + i, job.action, job.head, job.tail, job.lines, job.used);
        end
      end
      JOB_FILL: begin
        lane_fill(worker);
      end
      JOB_RANDOM: begin
        lane_random(worker, job.count);
      end
      JOB_MESSAGE: begin
        send_message(job.message, job.lane, job.desc);
      end
      JOB_MESSAGES: begin
        message_random(job.count);
      end
      default: begin
        fail("unknown job");
      end
    endcase
    job_reserved[worker] = reserved;
    job_value[worker] = value;
    job_page[worker] = page;
    job_tries[worker] = tries;
  endtask

  // a worker starts after the first falling edge, by which time the sequencer has cleared job_busy
  for (genvar w = 0; w < WORKERS; w++) begin : g_worker
    initial begin
      @(negedge clk);
      forever begin
        wait (job_busy[w]);
        run_job(w);
        job_busy[w] = 1'b0;
      end
    end
  end

  // every credit not held by a message still in the queue is back at the source
  function automatic void check_credits();
    int waiting;
    waiting = 0;
    foreach (m_messages[i]) begin
      if (!m_messages[i].served && !m_messages[i].undecided) begin
        waiting++;
      end
    end
    expect_equal(credits, CREDITS - waiting, "credits when quiet");
  endfunction

  // wait until the ports have been still for a while, then account for the messages served unseen
  task automatic wait_quiet();
    longint start;
    start = cycle;
    last_activity = cycle;
    while (cycle - last_activity < QUIET_CYCLES || (|s_prep_valid) || out_valid[0] || out_valid[1] ||
           out_valid[2] || out_valid[3] || m_cancels.size() != 0) begin
      @(negedge clk);
      if (|s_prep_valid) begin
        last_activity = cycle;
      end
      if (cycle - start > 200000) begin
        fail("page manager never went quiet");
        finish_bench();
      end
    end
    settle();
    expect_equal(s_free, m_free.size(), "free pages when quiet");
    expect_equal(s_reserved, m_reserved, "reserved pages when quiet");
    check_credits();
  endtask

  // no message may wait for a free descriptor once the page manager is quiet
  task automatic expect_drained();
    logic [15:0] link;
    wait_quiet();
    foreach (m_messages[i]) begin
      if (!m_busy[m_messages[i].desc] && !m_messages[i].undecided) begin
        fail($sformatf("message for free descriptor %0d still waiting", m_messages[i].desc));
      end
    end
    check_ownership();

    // links of the free-list tail and of one other free page, checked against the model
    if (m_free.size() != 0) begin
      link_read(random_below(4), m_free[m_free.size() - 1], link);
      link_read(random_below(4), m_free[random_below(m_free.size())], link);
    end
  endtask

  // directed cases and random traffic
  longint reset_release;
  int     fill_next;
  int     fill_chains [$];

  // fill chains go to every descriptor macro and to both halves of a word
  function automatic int fill_desc(int index);
    return 512 * (index % 8) + 300 + index / 8;
  endfunction

  task automatic lane_fill(input int lane);
    int desc;
    bit reserved;
    logic [31:0] value;
    while (model_available() >= 70) begin
      desc = fill_desc(fill_next);
      fill_next++;
      acquire_wait(lane, desc, 1'b1, reserved, value);
      if (reserved) begin
        store_block(lane, desc, 10, 0);
        fill_chains.push_back(desc);
      end else begin
        release_desc(lane, desc, RELEASE_KEEP, 0, 0, 0, 0);
      end
    end
  endtask

  task automatic case_init();
    int waited;
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    reset_release = cycle;
    waited = 0;
    while (!s_stat_ready) begin
      @(negedge clk);
      waited++;
      if (s_req_ready != 4'd0 || s_credit) begin
        fail("ready or credit raised before the tables are initialised");
      end
      if (waited > 1000) begin
        fail("stat_ready never rose");
        finish_bench();
      end
    end
    $display("tables initialised %0d cycles after reset", cycle - reset_release);
    if (cycle - reset_release > 300) begin
      fail("initialisation longer than 300 cycles");
    end
    last_free = int'(s_free);
    expect_equal(s_free, 4096, "free pages after initialisation");
    expect_equal(s_reserved, 0, "reserved pages after initialisation");
    checking = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // one request at a time on an idle page manager
  task automatic show_latency(input string name);
    $display("  %2d  %s", latency_last, name);
  endtask

  task automatic case_latency();
    bit granted;
    bit reserved;
    logic [31:0] value;
    logic [33:0] rsp;
    int page;
    int second;
    int third;
    logic [15:0] link;
    $display("latency from the request transfer to the response, idle page manager (cycles):");
    acquire(0, 100, 1'b0, granted, reserved, value);
    expect_equal({granted, reserved}, 2'b10, "first ACQUIRE");
    show_latency("ACQUIRE");
    wait_quiet();
    reserve_pages(0, reserved);
    expect_equal(reserved, 1, "first RESERVE");
    show_latency("RESERVE");
    wait_quiet();
    alloc(0, page);
    show_latency("ALLOC");
    wait_quiet();
    alloc(0, second);
    wait_quiet();
    link_write(0, page, second);
    show_latency("LINK_WRITE");
    wait_quiet();
    link_read(0, page, link);
    show_latency("LINK_READ");
    wait_quiet();
    release_desc(0, 100, RELEASE_STORE, page, second, 3, 2);
    show_latency("RELEASE STORE, no old chain");
    wait_quiet();
    acquire(0, 100, 1'b1, granted, reserved, value);
    expect_equal({granted, reserved}, 2'b11, "ACQUIRE with a reservation");
    show_latency("ACQUIRE with a reservation");
    wait_quiet();
    acquire(1, 100, 1'b1, granted, reserved, value);
    expect_equal(granted, 0, "ACQUIRE of a busy descriptor");
    show_latency("ACQUIRE refused");
    wait_quiet();
    alloc(0, third);
    wait_quiet();
    release_desc(0, 100, RELEASE_STORE, third, third, 0, 1);
    show_latency("RELEASE STORE, old chain freed");
    wait_quiet();
    acquire(0, 100, 1'b0, granted, reserved, value);
    wait_quiet();
    release_desc(0, 100, RELEASE_KEEP, 0, 0, 0, 0);
    show_latency("RELEASE KEEP");
    wait_quiet();
    request(1, 3'd7, 48'hffff_ffff_ffff, rsp);
    expect_equal(rsp, 0, "undefined op");
    request(2, 3'd0, 48'h1234, rsp);
    expect_equal(rsp, 0, "op 0");
    send_message(MSG_ACK, 0, 100);
    expect_drained();
  endtask

  // links sharing a word and descriptors sharing a word, updated back to back
  task automatic case_shared_words();
    bit reserved [4];
    logic [31:0] value [4];
    int first [4];
    int second [4];
    job_t job;
    for (int l = 0; l < 4; l++) begin
      job = new_job(JOB_ACQUIRE, 40 + l);
      job.reserve = 1'b1;
      start_job(l, job);
    end
    finish_jobs();
    for (int l = 0; l < 4; l++) begin
      start_job(l, new_job(JOB_ALLOC, 0));
    end
    finish_jobs();
    for (int l = 0; l < 4; l++) begin
      first[l] = job_page[l];
      start_job(l, new_job(JOB_ALLOC, 0));
    end
    finish_jobs();
    for (int l = 0; l < 4; l++) begin
      second[l] = job_page[l];
      job = new_job(JOB_LINK_WRITE, first[l]);
      job.head = second[l];
      start_job(l, job);
    end
    finish_jobs();
    for (int l = 0; l < 4; l++) begin
      job = new_job(JOB_RELEASE, 40 + l);
      job.action = RELEASE_STORE;
      job.head = first[l];
      job.tail = second[l];
      job.lines = l + 1;
      job.used = 2;
      start_job(l, job);
    end
    finish_jobs();
    send_message(MSG_NACK, 0, 40);
    send_message(MSG_NACK, 0, 41);
    send_message(MSG_NACK, 0, 42);
    send_message(MSG_NACK, 0, 43);
    wait_quiet();
    for (int d = 40; d < 44; d++) begin
      acquire_wait(d & 3, d, 1'b0, reserved[0], value[0]);
      expect_equal(value[0][31:29], DESC_NACKED, "descriptor after NACKs of both halves");
    end
    for (int l = 0; l < 4; l++) begin
      job = new_job(JOB_RELEASE, 40 + l);
      job.action = RELEASE_CLEAR;
      start_job(l, job);
    end
    finish_jobs();
    expect_drained();
  endtask

  // sixteen busy descriptors fill the busy set
  task automatic case_busy_full();
    bit granted;
    bit reserved;
    logic [31:0] value;
    job_t job;
    for (int l = 0; l < 4; l++) begin
      job = new_job(JOB_ACQUIRE, 200 + 4 * l);
      job.count = 4;
      start_job(l, job);
    end
    finish_jobs();
    acquire(0, 216, 1'b0, granted, reserved, value);
    expect_equal(granted, 0, "ACQUIRE with sixteen descriptors busy");

    // a message one bit away from any busy descriptor is served at once
    for (int d = 200; d < 216; d++) begin
      for (int b = 0; b < 12; b++) begin
        if (!m_busy[d ^ (1 << b)]) begin
          send_message(MSG_NACK, 0, d ^ (1 << b));
        end
      end
    end
    expect_drained();

    // a PREPARE for each busy descriptor is forwarded after its release
    prep_mode[3] = 2;
    for (int d = 200; d < 207; d++) begin
      send_message(MSG_PREPARE, 3, d);
    end
    expect_drained();
    expect_equal(prepared[3].size(), 0, "PREPAREs held with sixteen descriptors busy");
    for (int d = 200; d < 207; d++) begin
      release_desc(d % 4, d, RELEASE_KEEP, 0, 0, 0, 0);
      expect_drained();
      expect_equal(prepared[3].size(), 1, "PREPARE forwarded after its own release");
      if (prepared[3].size() != 0) begin
        expect_equal(prepared[3].pop_front(), d, "descriptor of the forwarded PREPARE");
      end
    end
    for (int d = 207; d < 216; d++) begin
      acquire(d % 4, d, 1'b0, granted, reserved, value);
      expect_equal(granted, 0, "ACQUIRE of a busy descriptor with the busy set not full");
    end
    for (int d = 207; d < 214; d++) begin
      send_message(MSG_PREPARE, 3, d);
    end
    expect_drained();
    expect_equal(prepared[3].size(), 0, "PREPAREs held with nine descriptors busy");

    // the rest released by three lanes at once
    start_job(1, new_job(JOB_RELEASE, 207));
    for (int l = 2; l < 4; l++) begin
      job = new_job(JOB_RELEASE, 200 + 4 * l);
      job.count = 4;
      start_job(l, job);
    end
    finish_jobs();
    expect_drained();
    expect_equal(prepared[3].size(), 7, "PREPAREs forwarded after the releases");
    prepared[3].delete();
    prep_mode[3] = 0;
    acquire(0, 216, 1'b0, granted, reserved, value);
    expect_equal(granted, 1, "ACQUIRE after the busy set drained");
    release_desc(0, 216, RELEASE_KEEP, 0, 0, 0, 0);
    expect_drained();
  endtask

  // a new-data block on a descriptor with a chain frees the old chain when it is stored
  task automatic case_new_data_on_chain();
    bit reserved;
    logic [31:0] value;
    int free_before;
    acquire_wait(0, 60, 1'b1, reserved, value);
    store_block(0, 60, 3, 0);
    wait_quiet();
    free_before = int'(s_free);
    acquire_wait(0, 60, 1'b1, reserved, value);
    expect_equal(value[31:29], DESC_STORED, "descriptor 60 holds a chain");
    store_block(0, 60, 2, 0);
    wait_quiet();
    expect_equal(s_free, free_before + 1, "old chain freed by the store");
    expect_drained();
  endtask

  // an ACK held until the release, then the next block on the same descriptor
  task automatic case_held_ack();
    bit reserved;
    bit granted;
    logic [31:0] value;
    int page;
    job_t job;
    prep_mode[2] = 2;
    acquire_wait(0, 50, 1'b1, reserved, value);
    alloc(0, page);
    send_message(MSG_NACK, 0, 50);
    send_message(MSG_ACK, 0, 50);
    send_message(MSG_NACK, 0, 50);
    send_message(MSG_PREPARE, 1, 50);
    send_message(MSG_NACK, 0, 51);
    send_message(MSG_PREPARE, 2, 51);
    repeat (40) @(negedge clk);
    settle();
    expect_equal(m_messages.size(), 3, "messages held behind the ACK of the busy descriptor");
    expect_equal(prepared[1].size(), 0, "PREPARE held while busy");
    job = new_job(JOB_RELEASE, 50);
    job.action = RELEASE_STORE;
    job.head = page;
    job.tail = page;
    job.lines = 7;
    job.used = 1;
    start_job(0, job);
    job = new_job(JOB_ACQUIRE_RETRY, 50);
    job.delay = 1;
    start_job(1, job);
    finish_jobs();
    expect_equal(job_value[1], 32'd0, "descriptor after the held ACK");
    $display("ACQUIRE after the held ACK granted at try %0d", job_tries[1]);

    // the held messages are offered two cycles after the release, so the ACQUIRE that waits for the
    // release is served first and refused for them, and the retry finds them served
    expect_equal(job_tries[1], 2, "tries of the ACQUIRE waiting at the release");
    release_desc(1, 50, RELEASE_KEEP, 0, 0, 0, 0);
    expect_drained();
    expect_equal(prepared[1].size(), 1, "PREPARE forwarded after the release");
    prepared[1].delete();
    prepared[2].delete();
    prep_mode[2] = 0;
  endtask

  // a NACK, then a NACK, an ACK or a lane's release behind it at every spacing around the descriptor
  // table's write-back, in which the table refuses an operation
  task automatic case_message_spacing();
    bit reserved;
    logic [31:0] value;
    for (int gap = 0; gap < 6; gap++) begin
      send_message(MSG_NACK, 0, 100 + gap);
      repeat (gap) @(negedge clk);
      send_message(MSG_NACK, 0, 106 + gap);
      wait_quiet();

      send_message(MSG_NACK, 0, 100 + gap);
      repeat (gap) @(negedge clk);
      send_message(MSG_ACK, 0, 112 + gap);
      wait_quiet();

      acquire_wait(0, 118 + gap, 1'b0, reserved, value);
      send_message(MSG_NACK, 0, 100 + gap);
      repeat (gap) @(negedge clk);
      release_desc(0, 118 + gap, RELEASE_CLEAR, 0, 0, 0, 0);
      wait_quiet();
    end
    expect_drained();
  endtask

  // a message for the descriptor that an ACQUIRE is making busy, at every offset around the decision
  task automatic case_races();
    bit granted;
    bit reserved;
    logic [31:0] value;
    int desc;
    int page;
    job_t job;
    for (int offset = -4; offset <= 6; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        desc = 80 + kind;
        if (kind == 0) begin
          acquire_wait(1, desc, 1'b1, reserved, value);
          alloc(1, page);
          release_desc(1, desc, RELEASE_STORE, page, page, 0, 1);
        end
        job = new_job(JOB_ACQUIRE_TRY, desc);
        job.delay = (offset < 0) ? -offset : 0;
        start_job(0, job);
        job = new_job(JOB_MESSAGE, desc);
        job.delay = (offset > 0) ? offset : 0;
        job.message = (kind == 0) ? MSG_ACK : (kind == 1) ? MSG_NACK : MSG_PREPARE;
        job.lane = 1;
        start_job(MESSAGE_WORKER, job);
        finish_jobs();
        expect_drained();
      end
    end

    // and around the release that makes it free again
    for (int offset = -4; offset <= 6; offset++) begin
      desc = 83 + (offset & 1);
      acquire_wait(1, desc, 1'b1, reserved, value);
      alloc(1, page);
      release_desc(1, desc, RELEASE_STORE, page, page, 0, 1);
      acquire_wait(0, desc, 1'b0, reserved, value);
      job = new_job(JOB_RELEASE, desc);
      job.delay = (offset < 0) ? -offset : 0;
      start_job(0, job);
      job = new_job(JOB_MESSAGE, desc);
      job.delay = (offset > 0) ? offset : 0;
      job.message = (offset & 2) ? MSG_ACK : MSG_PREPARE;
      job.lane = 1;
      start_job(MESSAGE_WORKER, job);
      finish_jobs();
      expect_drained();
      if (m_desc[desc][31:29] != DESC_EMPTY) begin
        send_message(MSG_ACK, 0, desc);
        expect_drained();
      end
    end
    prepared[1].delete();
  endtask

  // messages for two descriptors one bit apart, for every bit, with one or both of them busy
  task automatic case_descriptor_bits();
    int high;
    int low;
    int first;
    int second;
    bit granted;
    bit reserved;
    logic [31:0] value;
    prep_mode[3] = 2;
    for (int b = 0; b < 12; b++) begin
      high = 12'ha5a | (1 << b);
      low = 12'ha5a & ~(1 << b);
      for (int order = 0; order < 2; order++) begin
        first = order ? low : high;
        second = order ? high : low;

        // with only the first busy, the other's ACK is served and its ACQUIRE granted
        acquire(0, first, 1'b0, granted, reserved, value);
        expect_equal(granted, 1, "ACQUIRE of the first descriptor");
        send_message(MSG_ACK, 0, second);
        expect_drained();
        acquire(1, second, 1'b0, granted, reserved, value);
        expect_equal(granted, 1, "ACQUIRE one bit away from a busy descriptor");
        acquire(2, first, 1'b0, granted, reserved, value);
        expect_equal(granted, 0, "second ACQUIRE of a busy descriptor");

        // with both busy, each message waits for its own release
        send_message(MSG_ACK, 0, first);
        send_message(MSG_PREPARE, 3, second);
        expect_drained();
        expect_equal(prepared[3].size(), 0, "PREPARE held while both are busy");
        release_desc(0, first, RELEASE_KEEP, 0, 0, 0, 0);
        expect_drained();
        expect_equal(prepared[3].size(), 0, "PREPARE held after the other descriptor was released");
        release_desc(1, second, RELEASE_KEEP, 0, 0, 0, 0);
        expect_drained();
        expect_equal(prepared[3].size(), 1, "PREPARE forwarded after its release");
        prepared[3].delete();
      end
    end
    prep_mode[3] = 0;
  endtask

  // a reset with chains stored loses them all and initialises both tables again
  task automatic case_reset();
    int stored [$];
    int changed [$];
    int phase;
    bit granted;
    bit reserved;
    logic [31:0] value;
    logic [15:0] link;
    expect_drained();
    for (int d = 0; d < 4096; d++) begin
      if (m_desc[d] != '0) begin
        stored.push_back(d);
      end
    end

    // a sample of the changed links, every quarter of a word and the last page of every macro
    phase = random_below(7);
    for (int p = 0; p < 4096; p++) begin
      if (m_link[p] != 16'((p + 1) % 4096) && (p % 7 == phase || p % 1024 == 1023)) begin
        changed.push_back(p);
      end
    end
    $display("reset with %0d descriptors stored, %0d changed links to read back", stored.size(), changed.size());
    checking = 1'b0;
    model_init();
    case_init();

    foreach (stored[i]) begin
      acquire(i % 4, stored[i], 1'b0, granted, reserved, value);
      expect_equal(granted, 1, "ACQUIRE after the reset");
      release_desc(i % 4, stored[i], RELEASE_KEEP, 0, 0, 0, 0);
    end
    foreach (changed[i]) begin
      link_read(i % 4, changed[i], link);
    end
    expect_drained();
  endtask

  // a stream of PREPAREs with the queue kept full; none may be passed over for long
  task automatic case_flood();
    for (int l = 0; l < 4; l++) begin
      prep_mode[l] = 2;
    end
    prepare_wait_limit = 120;
    for (int i = 0; i < 240; i++) begin
      send_message(MSG_PREPARE, i % 3, 90 + (i % 37));
    end
    expect_drained();
    prepare_wait_limit = 0;
    for (int l = 0; l < 4; l++) begin
      prep_mode[l] = 0;
      prepared[l].delete();
    end
  endtask

  // a full queue returns no credit; a stalled PREPARE port does not stop the lanes
  task automatic case_queue_full();
    bit granted;
    bit reserved;
    logic [31:0] value;
    int page;
    int full_before;
    int credit_pulses;
    acquire_wait(0, 52, 1'b1, reserved, value);
    alloc(0, page);
    release_desc(0, 52, RELEASE_STORE, page, page, 0, 1);
    acquire_wait(0, 52, 1'b0, reserved, value);
    prep_mode[2] = 1;
    send_message(MSG_PREPARE, 2, 53);
    send_message(MSG_PREPARE, 2, 55);
    send_message(MSG_PREPARE, 2, 52);
    send_message(MSG_PREPARE, 2, 57);
    send_message(MSG_ACK, 0, 52);
    for (int i = 0; i < 5; i++) begin
      send_message((i % 2) ? MSG_NACK : MSG_PREPARE, (i % 2) ? 0 : 2, 52);
    end
    full_before = cover_msg_full;
    credit_pulses = 0;
    repeat (20) begin
      @(negedge clk);
      credit_pulses += int'(s_credit);
    end
    expect_equal(credits, 0, "credits with eight messages waiting");
    expect_equal(credit_pulses, 0, "credits returned with eight messages waiting");
    if (cover_msg_full - full_before < 15) begin
      fail("credits not used up with eight messages waiting");
    end
    acquire_wait(1, 61, 1'b1, reserved, value);
    alloc(1, page);
    release_desc(1, 61, RELEASE_STORE, page, page, 0, 1);
    release_desc(0, 52, RELEASE_KEEP, 0, 0, 0, 0);
    repeat (40) @(negedge clk);
    acquire(0, 52, 1'b0, granted, reserved, value);
    expect_equal(granted, 0, "ACQUIRE with messages held behind a stalled PREPARE");

    // the ACK dropped the stalled PREPARE ahead of it, so it was served at the release
    settle();
    expect_equal(m_desc[52], 0, "descriptor 52 after its ACK, which dropped a stalled PREPARE");
    expect_equal(s_free, m_free.size(), "free pages after the ACK behind a dropped PREPARE");
    send_message(MSG_NACK, 0, 54);
    prep_mode[2] = 0;
    expect_drained();
    prepared[2].delete();
    send_message(MSG_ACK, 0, 61);
    expect_drained();
  endtask

  // NACKs for eight descriptors held by their prefetch leave room for the ACKs that cancel them
  task automatic case_prepared_nacks();
    bit reserved;
    logic [31:0] value;
    for (int d = 0; d < 8; d++) begin
      store_chain(d % 4, 170 + d);
    end
    wait_quiet();
    for (int d = 0; d < 8; d++) begin
      acquire_wait(d % 4, 170 + d, 1'b0, reserved, value);
    end
    for (int d = 0; d < 8; d++) begin
      send_message(MSG_NACK, 0, 170 + d);
    end
    credit_wait_limit = 40;
    for (int d = 0; d < 8; d++) begin
      send_message(MSG_ACK, 0, 170 + d);
    end
    credit_wait_limit = 0;
    expect_drained();
    expect_equal(credits, 0, "credits with eight ACKs held");

    // each lane answers its cancel with a RELEASE KEEP, after which its ACK frees the chain
    for (int d = 0; d < 8; d++) begin
      release_desc(d % 4, 170 + d, RELEASE_KEEP, 0, 0, 0, 0);
      expect_drained();
      expect_equal(m_desc[170 + d], 0, "descriptor after the ACK that cancelled its prefetch");
    end
  endtask

  // PREPAREs for one lane reach it in arrival order at every spacing, whether its port is ready or not
  task automatic case_prepare_order();
    for (int gap = 0; gap < 6; gap++) begin
      for (int mode = 0; mode < 3; mode++) begin
        prep_mode[0] = mode;
        for (int i = 0; i < 6; i++) begin
          send_message(MSG_PREPARE, 0, 180 + i);
          repeat (gap) @(negedge clk);
        end
        prep_mode[0] = 2;
        expect_drained();
        expect_equal(prepared[0].size(), 6, "PREPAREs forwarded to lane 0");
        for (int i = 0; i < 6 && prepared[0].size() != 0; i++) begin
          expect_equal(prepared[0].pop_front(), 180 + i, "PREPARE for lane 0 in arrival order");
        end
        prepared[0].delete();
      end
    end
    prep_mode[0] = 0;
  endtask

  // a stored chain of one to four pages for a descriptor that is free
  task automatic store_chain(input int lane, input int desc);
    bit reserved;
    logic [31:0] value;
    acquire_wait(lane, desc, 1'b1, reserved, value);
    if (reserved) begin
      store_block(lane, desc, 1 + random_below(4), 0);
    end else begin
      release_desc(lane, desc, RELEASE_KEEP, 0, 0, 0, 0);
    end
  endtask

  // the chain of the last ACK is free at most CANCEL_BOUND cycles after the ACK at the top's port or
  // after the given edge of the last R beat
  task automatic expect_freed(input string what, input int free_count, input longint last_beat);
    longint start;
    longint since;
    start = cycle;
    while (int'(s_free) == free_count) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("%s: chain never freed", what));
        return;
      end
    end
    since = last_ack_edge - STATION_CYCLES;
    if (last_beat > since) begin
      since = last_beat;
    end
    $display("  %2d cycles  %s", cycle - since, what);
    if (cycle - since > bound_worst) begin
      bound_worst = int'(cycle - since);
    end
    if (cycle - since > CANCEL_BOUND) begin
      fail($sformatf("%s: chain free %0d cycles after the later of the ACK and the last beat", what,
                     cycle - since));
    end
  endtask

  // a lane that holds a prepared descriptor answers the cancel with a RELEASE KEEP once the beats of its
  // outstanding burst are in, here the given number of cycles after the ACK
  task automatic cancel_acquired(input int desc, input int beats_after);
    bit reserved;
    logic [31:0] value;
    int free_count;
    longint last_beat;
    longint due;
    longint start;
    store_chain(1, desc);
    wait_quiet();
    acquire_wait(1, desc, 1'b0, reserved, value);
    wait_quiet();
    free_count = int'(s_free);
    last_cancel_edge = 0;
    send_message(MSG_ACK, 0, desc);
    last_beat = last_ack_edge + beats_after;
    start = cycle;
    while (!(last_cancel_edge > last_ack_edge && last_cancel_desc == desc)) begin
      @(negedge clk);
      if (cycle - start > 100) begin
        fail($sformatf("no cancel for the ACK of prepared descriptor %0d", desc));
        return;
      end
    end
    expect_equal(last_cancel_edge - last_ack_edge, CANCEL_LATENCY, "edges from the ACK to its cancel");
    expect_equal(s_free, free_count, "chain of a busy descriptor freed free_count its release");
    due = (last_beat > last_cancel_edge ? last_beat : last_cancel_edge) + LANE_RELEASE_CYCLES;
    while (cycle < due - 1) begin
      @(negedge clk);
    end
    if (value[31:29] == DESC_EMPTY) begin
      release_desc(1, desc, RELEASE_KEEP, 0, 0, 0, 0);
      wait_quiet();
      expect_equal(s_free, free_count, "free pages after the cancel of an empty descriptor");
    end else begin
      fork
        release_desc(1, desc, RELEASE_KEEP, 0, 0, 0, 0);
        expect_freed($sformatf("cancelled prepared block, last beat %0d cycles after the ACK", beats_after),
                     free_count, last_beat);
      join
    end
    expect_drained();
  endtask

  // ACK cancels: the pulse to every lane, the bound on the free, and the PREPAREs that an ACK drops
  task automatic case_cancel();
    bit reserved;
    logic [31:0] value;
    int free_count;
    int other;
    $display("ACK at the top's port to the chain on the free list (cycles):");

    // served at once, with no lane holding the descriptor
    store_chain(0, 150);
    wait_quiet();
    free_count = int'(s_free);
    fork
      send_message(MSG_ACK, 0, 150);
      expect_freed("ACK of a free descriptor", free_count, 0);
    join
    expect_drained();

    // held for a lane that drops its prepared block, with the last beat free_count, with and after the cancel
    cancel_acquired(151, 0);
    cancel_acquired(152, CANCEL_LATENCY);
    cancel_acquired(153, 40);
    cancel_acquired(154, 150);

    // duplicate ACK: a cancel still, and the count of ACKs without a chain
    send_message(MSG_ACK, 0, 150);
    expect_drained();

    // a PREPARE held for the busy descriptor is dropped; one after the ACK is forwarded
    prep_mode[2] = 2;
    store_chain(0, 155);
    acquire_wait(0, 155, 1'b0, reserved, value);
    send_message(MSG_PREPARE, 2, 155);
    send_message(MSG_NACK, 0, 155);
    send_message(MSG_ACK, 0, 155);
    send_message(MSG_PREPARE, 2, 155);
    expect_drained();
    expect_equal(prepared[2].size(), 0, "PREPAREs held while busy");
    release_desc(0, 155, RELEASE_KEEP, 0, 0, 0, 0);
    expect_drained();
    expect_equal(prepared[2].size(), 1, "PREPAREs forwarded after the ACK that dropped the first");
    prepared[2].delete();

    // a PREPARE waiting for room behind another on its lane is dropped
    prep_mode[3] = 1;
    store_chain(0, 156);
    wait_quiet();
    send_message(MSG_PREPARE, 3, 157);
    send_message(MSG_PREPARE, 3, 156);
    repeat (10) @(negedge clk);
    free_count = int'(s_free);
    send_message(MSG_ACK, 0, 156);
    expect_freed("ACK behind a PREPARE waiting for room", free_count, 0);
    prep_mode[3] = 2;
    expect_drained();
    expect_equal(prepared[3].size(), 1, "PREPAREs forwarded once the lane had room");
    if (prepared[3].size() != 0) begin
      expect_equal(prepared[3].pop_front(), 157, "PREPARE left by the ACK");
    end

    // a PREPARE offered to a lane that is not ready is dropped
    prep_mode[3] = 1;
    store_chain(0, 158);
    wait_quiet();
    send_message(MSG_PREPARE, 3, 158);
    repeat (10) @(negedge clk);
    free_count = int'(s_free);
    send_message(MSG_ACK, 0, 158);
    expect_freed("ACK of a PREPARE offered to a lane", free_count, 0);
    prep_mode[3] = 2;
    expect_drained();
    expect_equal(prepared[3].size(), 0, "PREPARE offered when its ACK came");
    prep_mode[3] = 0;

    // a PREPARE and its ACK close together, the lane's port ready or not: the PREPARE reaches the lane
    // no later than the cancel, or not at all
    for (int gap = 0; gap < 8; gap++) begin
      for (int mode = 0; mode < 3; mode++) begin
        other = 160 + gap;
        prep_mode[1] = mode;
        store_chain(0, other);
        wait_quiet();
        send_message(MSG_PREPARE, 1, other);
        repeat (gap) @(negedge clk);
        send_message(MSG_ACK, 0, other);
        prep_mode[1] = 2;
        expect_drained();
        prepared[1].delete();
      end
    end
    prep_mode[1] = 0;
  endtask

  // short of pages, then an ACK meeting an allocation at the head of a one-page list
  task automatic case_short_pages();
    bit reserved [4];
    logic [31:0] value;
    int page;
    int pages0 [$];
    int pages1 [$];
    int victim;
    int refill;
    int offset;
    int single;
    job_t job;

    fill_next = 0;
    for (int l = 0; l < 4; l++) begin
      start_job(l, new_job(JOB_FILL, 0));
    end
    finish_jobs();
    wait_quiet();
    while (m_free.size() - 20 >= 10) begin
      acquire_wait(0, fill_desc(fill_next), 1'b1, reserved[0], value);
      store_block(0, fill_desc(fill_next), 10, 0);
      fill_chains.push_back(fill_desc(fill_next));
      fill_next++;
    end
    if (m_free.size() > 20) begin
      acquire_wait(0, fill_desc(fill_next), 1'b1, reserved[0], value);
      store_block(0, fill_desc(fill_next), m_free.size() - 20, 0);
      fill_next++;
    end
    expect_drained();
    expect_equal(s_free, 20, "free pages before the short cases");

    // read every stored descriptor back
    foreach (fill_chains[i]) begin
      acquire_wait(i % 4, fill_chains[i], 1'b0, reserved[0], value);
      release_desc(i % 4, fill_chains[i], RELEASE_KEEP, 0, 0, 0, 0);
    end
    expect_drained();

    // nine unreserved pages are not enough for a reservation
    acquire_wait(3, 2998, 1'b1, reserved[3], value);
    alloc(3, page);
    release_desc(3, 2998, RELEASE_STORE, page, page, 0, 1);
    acquire_wait(0, 2997, 1'b1, reserved[0], value);
    expect_equal(reserved[0], 1, "reservation with 19 pages unreserved");
    reserve_pages(1, reserved[1]);
    expect_equal(reserved[1], 0, "RESERVE with 9 pages unreserved");
    acquire_wait(2, 2996, 1'b1, reserved[2], value);
    expect_equal(reserved[2], 0, "ACQUIRE reservation with 9 pages unreserved");
    release_desc(2, 2996, RELEASE_CLEAR, 0, 0, 0, 0);
    alloc(0, page);
    release_desc(0, 2997, RELEASE_STORE, page, page, 0, 1);
    send_message(MSG_ACK, 0, 2998);
    expect_drained();
    send_message(MSG_ACK, 0, 2997);
    expect_drained();
    expect_equal(s_free, 20, "free pages after the boundary case");

    for (int variant = 0; variant < 9; variant++) begin
      offset = variant - 4;
      for (int l = 0; l < 2; l++) begin
        job = new_job(JOB_ACQUIRE, 3000 + 2 * variant + l);
        job.reserve = 1'b1;
        start_job(l, job);
      end
      finish_jobs();
      reserved[0] = job_reserved[0];
      reserved[1] = job_reserved[1];
      expect_equal({reserved[0], reserved[1]}, 2'b11, "two reservations from 20 free pages");

      if (variant == 0) begin
        acquire_wait(2, 2999, 1'b1, reserved[2], value);
        expect_equal(reserved[2], 0, "ACQUIRE reservation with no pages to spare");
        reserve_pages(2, reserved[2]);
        expect_equal(reserved[2], 0, "RESERVE with no pages to spare");
        reserve_pages(3, reserved[3]);
        expect_equal(reserved[3], 0, "RESERVE on another lane");
        release_desc(2, 2999, RELEASE_CLEAR, 0, 0, 0, 0);
        wait_quiet();
        expect_equal(s_reserved, 20, "reservations unchanged by refusals");
      end

      pages0.delete();
      pages1.delete();
      for (int i = 0; i < 10; i++) begin
        alloc(0, page);
        if (i != 0) begin
          link_write(0, pages0[i - 1], page);
        end
        pages0.push_back(page);
      end
      for (int i = 0; i < 9; i++) begin
        alloc(1, page);
        if (i != 0) begin
          link_write(1, pages1[i - 1], page);
        end
        pages1.push_back(page);
      end
      wait_quiet();
      expect_equal(s_free, 1, "one free page left");
      single = m_free[0];

      victim = fill_chains.pop_front();
      job = new_job(JOB_ALLOC, 0);
      job.delay = (offset > 0) ? offset : 0;
      start_job(1, job);
      job = new_job(JOB_MESSAGE, victim);
      job.delay = (offset < 0) ? -offset : 0;
      job.message = MSG_ACK;
      start_job(MESSAGE_WORKER, job);
      finish_jobs();
      page = job_page[1];
      expect_equal(page, single, "allocation at the head of a one-page list");
      link_write(1, pages1[8], page);
      pages1.push_back(page);
      expect_drained();

      job = new_job(JOB_RELEASE, 3000 + 2 * variant);
      job.action = RELEASE_STORE;
      job.head = pages0[0];
      job.tail = pages0[9];
      job.lines = 31;
      job.used = 10;
      start_job(0, job);
      job.desc = 3001 + 2 * variant;
      job.head = pages1[0];
      job.tail = pages1[9];
      start_job(1, job);
      finish_jobs();
      refill = fill_chains.pop_front();
      send_message(MSG_ACK, 0, refill);
      expect_drained();
      expect_equal(s_free, 20, "free pages restored");
    end
  endtask

  task automatic case_random(input int blocks, input int messages);
    job_t job;
    for (int l = 0; l < 4; l++) begin
      job = new_job(JOB_RANDOM, 0);
      job.count = blocks;
      start_job(l, job);
    end
    job = new_job(JOB_MESSAGES, 0);
    job.count = messages;
    start_job(MESSAGE_WORKER, job);
    finish_jobs();
    for (int l = 0; l < 4; l++) begin
      prep_mode[l] = 2;
    end
    expect_drained();
    for (int l = 0; l < 4; l++) begin
      prep_mode[l] = 0;
      prepared[l].delete();
    end
  endtask

  // ACK every stored chain, so every page returns to the free list
  task automatic case_drain();
    for (int d = 0; d < 4096; d++) begin
      if (m_desc[d][31:29] != DESC_EMPTY) begin
        send_message(MSG_ACK, 0, d);
        while (pending_acks() != 0) begin
          @(negedge clk);
          settle();
        end
      end
    end
    send_message(MSG_ACK, 0, 4095);
    expect_drained();
    expect_equal(s_free, 4096, "every page free after the drain");
  endtask

  initial begin
    int seed;
    string names [8];
    names = '{"none", "ACQUIRE", "RESERVE", "ALLOC", "LINK_READ", "LINK_WRITE", "RELEASE", "undefined"};
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) * 32'h9e3779b9 + 32'd1;
    errors = 0;
    checks = 0;
    checking = 1'b0;
    cancel_desc_known = 1'b0;
    expected_unknown = 0;
    seen_unknown = 0;
    prepare_wait_limit = 0;
    credit_wait_limit = 0;
    last_word = -1;
    last_activity = 0;
    cover_pop_last = 0;
    cover_append_empty = 0;
    cover_held = 0;
    cover_refused = 0;
    cover_prep_stalled = 0;
    cover_msg_full = 0;
    cover_store_frees = 0;
    cover_ack_frees = 0;
    cover_same_word = 0;
    cover_prep_dropped = 0;
    cover_prep_dropped_sent = 0;
    cover_cancels = 0;
    bound_worst = 0;
    last_ack_edge = 0;
    last_cancel_edge = 0;
    last_cancel_desc = -1;
    for (int i = 0; i < 8; i++) begin
      latency_min[i] = 1 << 30;
      latency_max[i] = 0;
    end
    model_init();
    for (int l = 0; l < 4; l++) begin
      drive_req_valid[l] = 1'b0;
      drive_req_op[l] = '0;
      drive_req_data[l] = '0;
      out_valid[l] = 1'b0;
      prep_mode[l] = 0;
    end
    drive_msg_valid = 1'b0;
    drive_msg_data = '0;
    job_busy = '0;
    rst_n = 1'b0;
    $display("seed %0d", seed);
    @(negedge clk);

    case_init();
    case_latency();
    case_descriptor_bits();
    case_shared_words();
    case_busy_full();
    case_new_data_on_chain();
    case_held_ack();
    case_message_spacing();
    case_queue_full();
    case_prepared_nacks();
    case_prepare_order();
    case_races();
    case_flood();
    case_cancel();
    case_random(60, 500);
    case_short_pages();
    case_random(20, 150);
    case_reset();
    case_random(10, 80);
    case_drain();

    expect_equal(seen_unknown, expected_unknown, "unknown message pulses");
    expect_equal(m_messages.size(), 0, "messages left waiting");
    expect_equal(m_reserved, 0, "reservations left");
    $display("coverage: allocations of the last page %0d, appends to an empty list %0d, held messages %0d",
             cover_pop_last, cover_append_empty, cover_held);
    $display("coverage: refused ACQUIREs %0d, stalled PREPARE cycles %0d, cycles without credit %0d",
             cover_refused, cover_prep_stalled, cover_msg_full);
    $display("coverage: stores that freed a chain %0d, ACKs that freed a chain %0d, same-word successions %0d",
             cover_store_frees, cover_ack_frees, cover_same_word);
    $display("coverage: cancels %0d, PREPAREs dropped by an ACK %0d, of them taken with the cancel %0d",
             cover_cancels, cover_prep_dropped, cover_prep_dropped_sent);
    $display("ACK to the chain on the free list at most %0d cycles, bound %0d", bound_worst, CANCEL_BOUND);
    $display("latency range with contention (cycles):");
    for (int op = 1; op <= 6; op++) begin
      $display("  %3d to %3d  %s", latency_min[op], latency_max[op], names[op]);
    end
    if (cover_pop_last == 0 || cover_append_empty == 0 || cover_held == 0 || cover_refused == 0 ||
        cover_prep_stalled == 0 || cover_store_frees == 0 || cover_ack_frees == 0 || cover_same_word == 0 ||
        cover_cancels == 0 || cover_prep_dropped == 0 || cover_prep_dropped_sent == 0) begin
      fail("a required case was not reached");
    end
    finish_bench();
  end

endmodule
