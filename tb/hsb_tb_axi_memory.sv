`timescale 1ns/1ps

module hsb_tb_axi_memory (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [3:0]    axi_arid,
  input  logic [39:0]   axi_araddr,
  input  logic [7:0]    axi_arlen,
  input  logic [2:0]    axi_arsize,
  input  logic [1:0]    axi_arburst,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [3:0]    axi_rid,
  output logic [511:0]  axi_rdata,
  output logic [1:0]    axi_rresp,
  output logic          axi_rlast,
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [3:0]    axi_awid,
  input  logic [39:0]   axi_awaddr,
  input  logic [7:0]    axi_awlen,
  input  logic [2:0]    axi_awsize,
  input  logic [1:0]    axi_awburst,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [511:0]  axi_wdata,
  input  logic [63:0]   axi_wstrb,
  input  logic          axi_wlast,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [3:0]    axi_bid,
  output logic [1:0]    axi_bresp,

  input  logic [63:0]   seed,
  input  int            latency_min,
  input  int            latency_max,
  input  int            ready_percent,
  input  int            gap_percent,
  input  logic          interleave,
  input  logic          read_error_toggle,
  input  logic          write_error_toggle,
  input  logic          stray_read_toggle,
  input  logic          stray_write_toggle,
  input  logic [3:0]    stray_id,
  input  logic          hold_arready,
  input  logic          hold_awready,
  input  logic          hold_wready,
  input  logic          hold_bvalid,
  input  int            response_latency,

  output logic          commit_valid,
  output logic [3:0]    commit_id,
  output logic [39:0]   commit_addr,
  output logic [511:0]  commit_data,
  output int            protocol_errors,
  output int            reads_outstanding,
  output int            writes_outstanding
);

  import hsb_tb_pkg::*;

  typedef struct packed {
    logic [39:0] addr;
    logic [7:0]  beats;
    logic [7:0]  sent;
    logic [63:0] due;
    logic        error;
  } read_burst_t;

  typedef struct packed {
    logic [3:0]  id;
    logic [39:0] addr;
  } write_address_t;

  typedef struct packed {
    logic [63:0] due;
    logic        error;
  } write_response_t;

  logic [511:0] lines [logic [33:0]];
  read_burst_t reads [16][$];
  write_address_t write_addresses [$];
  logic [511:0] write_data [$];
  write_response_t responses [16][$];

  longint unsigned state;
  logic [63:0] seeded;
  longint cycle;

  logic rvalid_q;
  logic bvalid_q;
  logic rvalid_out;
  logic bvalid_out;
  logic r_stray;
  logic b_stray;
  int r_locked;

  logic read_error_seen;
  logic write_error_seen;
  logic stray_read_seen;
  logic stray_write_seen;
  logic read_error_pending;
  logic write_error_pending;
  logic stray_read_pending;
  logic stray_write_pending;

  logic ar_hold;
  logic [3:0] ar_held_id;
  logic [39:0] ar_held_addr;
  logic [7:0] ar_held_len;
  logic aw_hold;
  logic [39:0] aw_held_addr;
  logic [3:0] aw_held_id;
  logic w_hold;
  logic [511:0] w_held_data;

  initial begin
    axi_arready = 0;
    axi_awready = 0;
    axi_wready = 0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 0;
    axi_bid = '0;
    axi_bresp = '0;
    commit_valid = 0;
    commit_id = '0;
    commit_addr = '0;
    commit_data = '0;
    protocol_errors = 0;
    reads_outstanding = 0;
    writes_outstanding = 0;
    rvalid_q = 0;
    bvalid_q = 0;
    rvalid_out = 0;
    bvalid_out = 0;
    r_stray = 0;
    b_stray = 0;
    r_locked = -1;
    cycle = 0;
    seeded = '0;
    state = 64'h1;
    read_error_seen = 0;
    write_error_seen = 0;
    stray_read_seen = 0;
    stray_write_seen = 0;
    read_error_pending = 0;
    write_error_pending = 0;
    stray_read_pending = 0;
    stray_write_pending = 0;
    ar_hold = 0;
    ar_held_id = '0;
    ar_held_addr = '0;
    ar_held_len = '0;
    aw_hold = 0;
    aw_held_addr = '0;
    aw_held_id = '0;
    w_hold = 0;
    w_held_data = '0;
  end

  // the port is in reset with rst_n, so valids drop at once
  assign axi_rvalid = rvalid_out & rst_n;
  assign axi_bvalid = bvalid_out & rst_n;

  function automatic logic [511:0] read_line(input logic [39:0] addr);
    logic [33:0] key;
    key = addr[39:6];
    if (lines.exists(key))
      return lines[key];
    return {16{addr[31:0] ^ 32'h5a3c_96e1}};
  endfunction

  function automatic int due_after();
    return latency_min + random_below(state, latency_max - latency_min + 1);
  endfunction

  task automatic complain(input string message);
    protocol_errors++;
    $display("ERROR cycle %0d: AXI memory: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    int candidates [$];
    int pick;
    read_burst_t burst;
    write_address_t address;
    write_response_t response;
    logic [39:0] beat_addr;
    int total;

    cycle++;
    rvalid_q = rvalid_out;
    bvalid_q = bvalid_out;
    if (seeded != seed) begin
      seeded = seed;
      state = seed_state(seed, 77);
    end

    if (read_error_toggle != read_error_seen) begin
      read_error_seen = read_error_toggle;
      read_error_pending = 1;
    end
    if (write_error_toggle != write_error_seen) begin
      write_error_seen = write_error_toggle;
      write_error_pending = 1;
    end
    if (stray_read_toggle != stray_read_seen) begin
      stray_read_seen = stray_read_toggle;
      stray_read_pending = 1;
    end
    if (stray_write_toggle != stray_write_seen) begin
      stray_write_seen = stray_write_toggle;
      stray_write_pending = 1;
    end

    if (!rst_n) begin
      foreach (reads[i])
        reads[i].delete();
      foreach (responses[i])
        responses[i].delete();
      write_addresses.delete();
      write_data.delete();
      rvalid_q = 0;
      bvalid_q = 0;
      r_locked = -1;
      ar_hold = 0;
      aw_hold = 0;
      w_hold = 0;
      commit_valid <= 0;
      axi_arready <= 0;
      axi_awready <= 0;
      axi_wready <= 0;
    end else begin
      commit_valid <= 0;

      // master must hold a request until it is taken
      if (ar_hold && (!axi_arvalid || axi_arid != ar_held_id || axi_araddr != ar_held_addr || axi_arlen != ar_held_len))
        complain("AR request changed or withdrawn before it was accepted");
      if (aw_hold && (!axi_awvalid || axi_awid != aw_held_id || axi_awaddr != aw_held_addr))
        complain("AW request changed or withdrawn before it was accepted");
      if (w_hold && (!axi_wvalid || axi_wdata != w_held_data))
        complain("W beat changed or withdrawn before it was accepted");
      ar_hold = axi_arvalid && !axi_arready;
      ar_held_id = axi_arid;
      ar_held_addr = axi_araddr;
      ar_held_len = axi_arlen;
      aw_hold = axi_awvalid && !axi_awready;
      aw_held_id = axi_awid;
      aw_held_addr = axi_awaddr;
      w_hold = axi_wvalid && !axi_wready;
      w_held_data = axi_wdata;

      // read requests
      if (axi_arvalid && axi_arready) begin
        if (axi_arid > 3)
          complain($sformatf("ARID %0d is not a lane", axi_arid));
        if (axi_arlen > 15)
          complain($sformatf("ARLEN %0d above 15", axi_arlen));
        if (axi_arsize != 3'd6 || axi_arburst != 2'd1)
          complain($sformatf("AR size %0d burst %0d, expected 6 and INCR", axi_arsize, axi_arburst));
        if (axi_araddr[5:0] != 0)
          complain($sformatf("AR address %h not line aligned", axi_araddr));
        if (int'(axi_araddr[9:0]) + 64 * (int'(axi_arlen) + 1) > 1024)
          complain($sformatf("AR burst at %h of %0d beats crosses 1 KiB", axi_araddr, axi_arlen + 1));
        burst.addr = axi_araddr;
        burst.beats = axi_arlen + 1;
        burst.sent = 0;
        burst.due = 64'(cycle + due_after());
        burst.error = 0;
        reads[axi_arid].push_back(burst);
      end

      // read data
      if (rvalid_q && axi_rready) begin
        if (!r_stray) begin
          burst = reads[axi_rid][0];
          burst.sent = burst.sent + 1;
          if (burst.sent == burst.beats)
            void'(reads[axi_rid].pop_front());
          else
            reads[axi_rid][0] = burst;
        end
        rvalid_q = 0;
      end
      if (!rvalid_q) begin
        if (stray_read_pending && reads[stray_id].size() == 0 && !(axi_arvalid && axi_arid == stray_id)) begin
          stray_read_pending = 0;
          r_stray = 1;
          rvalid_q = 1;
          axi_rid <= stray_id;
          axi_rdata <= {16{32'hdead_beef}};
          axi_rresp <= 2'd0;
          axi_rlast <= 1;
        end else if (random_below(state, 100) >= gap_percent) begin
          candidates.delete();
          if (!interleave && r_locked >= 0)
            candidates.push_back(r_locked);
          else
            for (int id = 0; id < 16; id++)
              if (reads[id].size() > 0 && longint'(reads[id][0].due) <= cycle)
                candidates.push_back(id);
          if (candidates.size() > 0) begin
            pick = candidates[random_below(state, candidates.size())];
            burst = reads[pick][0];
            beat_addr = burst.addr + 40'(64 * int'(burst.sent));
            r_stray = 0;
            rvalid_q = 1;
            axi_rid <= 4'(pick);
            axi_rdata <= read_line(beat_addr);
            axi_rlast <= (burst.sent + 1 == burst.beats);
            if (read_error_pending) begin
              read_error_pending = 0;
              axi_rresp <= 2'd2;
            end else
              axi_rresp <= 2'd0;
            r_locked = (burst.sent + 1 == burst.beats) ? -1 : pick;
          end
        end
      end

      // write requests, paired in order
      if (axi_awvalid && axi_awready) begin
        if (axi_awid > 3)
          complain($sformatf("AWID %0d is not a lane", axi_awid));
        if (axi_awlen != 0 || axi_awsize != 3'd6 || axi_awburst != 2'd1)
          complain($sformatf("AW len %0d size %0d burst %0d, expected a single 64-byte INCR beat", axi_awlen,
                             axi_awsize, axi_awburst));
        if (axi_awaddr[5:0] != 0)
          complain($sformatf("AW address %h not line aligned", axi_awaddr));
        address.id = axi_awid;
        address.addr = axi_awaddr;
        write_addresses.push_back(address);
      end
      if (axi_wvalid && axi_wready) begin
        if (axi_wstrb != '1 || !axi_wlast)
          complain($sformatf("W strobes %h last %0d, expected all ones and 1", axi_wstrb, axi_wlast));
        write_data.push_back(axi_wdata);
      end
      if (write_addresses.size() > 0 && write_data.size() > 0) begin
        address = write_addresses.pop_front();
        lines[address.addr[39:6]] = write_data[0];
        commit_valid <= 1;
        commit_id <= address.id;
        commit_addr <= address.addr;
        commit_data <= write_data.pop_front();
        response.due = 64'(cycle + (response_latency >= 0 ? response_latency : due_after()));
        response.error = write_error_pending;
        write_error_pending = 0;
        responses[address.id].push_back(response);
      end

      // write responses
      if (bvalid_q && axi_bready) begin
        if (!b_stray)
          void'(responses[axi_bid].pop_front());
        bvalid_q = 0;
      end
      if (!bvalid_q) begin
        if (stray_write_pending && responses[stray_id].size() == 0 && write_addresses.size() == 0 &&
            write_data.size() == 0 && !axi_awvalid && !axi_wvalid) begin
          stray_write_pending = 0;
          b_stray = 1;
          bvalid_q = 1;
          axi_bid <= stray_id;
          axi_bresp <= 2'd0;
        end else if (!hold_bvalid && random_below(state, 100) >= gap_percent) begin
          candidates.delete();
          for (int id = 0; id < 16; id++)
            if (responses[id].size() > 0 && longint'(responses[id][0].due) <= cycle)
              candidates.push_back(id);
          if (candidates.size() > 0) begin
            pick = candidates[random_below(state, candidates.size())];
            b_stray = 0;
            bvalid_q = 1;
            axi_bid <= 4'(pick);
            axi_bresp <= responses[pick][0].error ? 2'd2 : 2'd0;
          end
        end
      end

      axi_arready <= random_below(state, 100) < ready_percent && !hold_arready;
      axi_awready <= random_below(state, 100) < ready_percent && !hold_awready;
      axi_wready <= random_below(state, 100) < ready_percent && !hold_wready;
    end

    rvalid_out <= rvalid_q;
    bvalid_out <= bvalid_q;

    total = 0;
    for (int i = 0; i < 16; i++)
      for (int j = 0; j < reads[i].size(); j++)
        total += int'(reads[i][j].beats) - int'(reads[i][j].sent);
    reads_outstanding <= total;
    total = write_addresses.size() + write_data.size();
    foreach (responses[i])
      total += responses[i].size();
    writes_outstanding <= total;
  end

endmodule
