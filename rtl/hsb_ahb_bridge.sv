module hsb_ahb_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_n,

  // ahb-lite slave
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,

  // core domain handshake
  output logic        core_req,
  output logic        core_commit,
  output logic        core_write,
  output logic [9:0]  core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_ready,
  input  logic        core_irq
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    DONE,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state_q;
  logic        pending_q;
  logic        write_q;
  logic [9:0]  addr_q;
  logic        req_q;
  logic        commit_q;
  logic        core_write_q;
  logic [9:0]  core_addr_q;
  logic [31:0] core_wdata_q;
  logic [31:0] rdata_q;
  logic        ack_synced;
  logic        ready_synced;
  logic        address_phase;
  logic        data_end;
  logic        handshake_free;

  // synchronizers, left out of reset to follow the core through an hresetn
  hsb_sync u_ack_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .async_in(core_ack),
    .sync_out(ack_synced)
  );

  hsb_sync u_ready_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .async_in(core_ready),
    .sync_out(ready_synced)
  );

  hsb_sync u_irq_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .async_in(core_irq),
    .sync_out(ahb_irq)
  );

  // address phase
  // These registers see only the hresetn pin, not the synchronized reset, so that a transfer
  // started in the first cycle after hresetn rises is kept while the bridge is still in reset.
  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign data_end = (state_q == DONE) | (state_q == ERROR_SECOND);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      pending_q <= 1'b0;
    end else if (address_phase) begin
      pending_q <= 1'b1;
    end else if (data_end) begin
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (address_phase) begin
      write_q <= ahb_hwrite;
      addr_q <= ahb_haddr[11:2];
    end
  end

  // data phase
  // The core reads at the rising request and writes at the falling one, and only when commit
  // is set. Commit is set at the edge that ends the data phase, and the request falls a cycle
  // later, so a transfer dropped by hresetn before its data phase ended never takes effect.
  assign handshake_free = !req_q & !commit_q & !ack_synced;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      req_q <= 1'b0;
      commit_q <= 1'b0;
    end else begin
      if (!hresetn) begin
        state_q <= IDLE;
        req_q <= 1'b0;
      end else begin
        case (state_q)
          IDLE: begin
            if (pending_q && !ready_synced) begin
              state_q <= ERROR_FIRST;
            end else if (pending_q && handshake_free) begin
              req_q <= 1'b1;
              state_q <= REQUEST;
            end
          end
          REQUEST: begin
            if (!ready_synced) begin
              req_q <= 1'b0;
              state_q <= ERROR_FIRST;
            end else if (ack_synced) begin
              state_q <= DONE;
            end
          end
          DONE: begin
            commit_q <= 1'b1;
            state_q <= IDLE;
          end
          ERROR_FIRST: begin
            state_q <= ERROR_SECOND;
          end
          default: begin
            state_q <= IDLE;
          end
        endcase
      end
      if (commit_q && req_q) begin
        req_q <= 1'b0;
      end
      if (commit_q && !req_q && !ack_synced) begin
        commit_q <= 1'b0;
      end
    end
  end

  // held stable while the request is high
  always_ff @(posedge hclk) begin
    if (state_q == IDLE && pending_q && ready_synced && handshake_free) begin
      core_write_q <= write_q;
      core_addr_q <= addr_q;
      core_wdata_q <= ahb_hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (state_q == REQUEST && ack_synced) begin
      rdata_q <= core_rdata;
    end
  end

  // outputs
  assign ahb_hreadyout = !hresetn | !pending_q | data_end;
  assign ahb_hresp = hresetn & ((state_q == ERROR_FIRST) | (state_q == ERROR_SECOND));
  assign ahb_hrdata = rdata_q;
  assign core_req = req_q;
  assign core_commit = commit_q;
  assign core_write = core_write_q;
  assign core_addr = core_addr_q;
  assign core_wdata = core_wdata_q;

endmodule
