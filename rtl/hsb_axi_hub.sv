module hsb_axi_hub
  import hsb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 pin_rst_n,
  input  logic                                 scan_en,

  // lanes
  input  logic [LANES-1:0]                     lane_ar_valid,
  output logic [LANES-1:0]                     lane_ar_ready,
  input  logic [LANES-1:0][ADDR_BITS-1:0]      lane_ar_addr,
  input  logic [LANES-1:0][3:0]                lane_ar_len,
  output logic [LANES-1:0]                     lane_r_valid,
  output logic [LANES-1:0][LINE_BITS-1:0]      lane_r_data,
  output logic [LANES-1:0]                     lane_r_last,
  output logic [LANES-1:0]                     lane_r_error,
  input  logic [LANES-1:0]                     lane_w_valid,
  output logic [LANES-1:0]                     lane_w_ready,
  input  logic [LANES-1:0][ADDR_BITS-1:0]      lane_w_addr,
  input  logic [LANES-1:0][HALF_LINE_BITS-1:0] lane_w_data,
  input  logic [LANES-1:0]                     lane_w_last,
  output logic [LANES-1:0]                     lane_b_valid,
  output logic [LANES-1:0]                     lane_b_error,

  // axi master
  output logic                                 axi_arvalid,
  input  logic                                 axi_arready,
  output logic [3:0]                           axi_arid,
  output logic [ADDR_BITS-1:0]                 axi_araddr,
  output logic [7:0]                           axi_arlen,
  output logic [2:0]                           axi_arsize,
  output logic [1:0]                           axi_arburst,
  input  logic                                 axi_rvalid,
  output logic                                 axi_rready,
  input  logic [3:0]                           axi_rid,
  input  logic [LINE_BITS-1:0]                 axi_rdata,
  input  logic [1:0]                           axi_rresp,
  input  logic                                 axi_rlast,
  output logic                                 axi_awvalid,
  input  logic                                 axi_awready,
  output logic [3:0]                           axi_awid,
  output logic [ADDR_BITS-1:0]                 axi_awaddr,
  output logic [7:0]                           axi_awlen,
  output logic [2:0]                           axi_awsize,
  output logic [1:0]                           axi_awburst,
  output logic                                 axi_wvalid,
  input  logic                                 axi_wready,
  output logic [LINE_BITS-1:0]                 axi_wdata,
  output logic [LINE_BITS/8-1:0]               axi_wstrb,
  output logic                                 axi_wlast,
  input  logic                                 axi_bvalid,
  output logic                                 axi_bready,
  input  logic [3:0]                           axi_bid,
  input  logic [1:0]                           axi_bresp
);

  localparam int SIDES = 2;
  localparam int AR_ENTRY_BITS = 1 + ADDR_BITS + 4;
  localparam int AR_PORT_BITS = 2 + ADDR_BITS + 4;
  localparam int LINE_ENTRY_BITS = 1 + ADDR_BITS + LINE_BITS;
  localparam int HALF_ENTRY_BITS = 2 + ADDR_BITS + HALF_LINE_BITS;
  // A lane has at most one read burst of 16 beats outstanding. Its writes are limited only by the memory
  // latency, so their count is given room for 1,023 lines.
  localparam int READ_COUNT_BITS = 6;
  localparam int WRITE_COUNT_BITS = 10;
  localparam logic [2:0] LINE_SIZE = 3'd6;
  localparam logic [1:0] BURST_INCR = 2'b01;

  logic                                port_rst_n_q;
  logic                                ar_port_valid;

  logic [SIDES-1:0]                    side_ar_valid;
  logic [SIDES-1:0]                    side_ar_ready;
  logic [SIDES-1:0]                    side_ar_lane;
  logic [SIDES-1:0][ADDR_BITS-1:0]     side_ar_addr;
  logic [SIDES-1:0][3:0]               side_ar_len;
  logic [SIDES-1:0]                    side_half_valid;
  logic [SIDES-1:0]                    side_half_ready;
  logic [SIDES-1:0]                    side_half_lane;
  logic [SIDES-1:0]                    side_half_high;
  logic [SIDES-1:0][ADDR_BITS-1:0]     side_half_addr;
  logic [SIDES-1:0][HALF_LINE_BITS-1:0] side_half_data;
  logic [SIDES-1:0][LINE_BITS-1:0]     side_r_data;
  logic [SIDES-1:0]                    side_r_last;
  logic [SIDES-1:0]                    side_r_error;
  logic [SIDES-1:0]                    side_b_error;

  logic [SIDES-1:0]                    ar_entry_valid;
  logic [SIDES-1:0]                    ar_entry_ready;
  logic [SIDES-1:0][AR_ENTRY_BITS-1:0] ar_entry;
  logic [SIDES-1:0]                    ar_station_holding;
  logic [SIDES-1:0]                    half_entry_valid;
  logic [SIDES-1:0]                    half_entry_ready;
  logic [SIDES-1:0][HALF_ENTRY_BITS-1:0] half_entry;
  logic [SIDES-1:0]                    low_valid_q;
  logic [SIDES-1:0]                    low_lane_q;
  logic [SIDES-1:0][ADDR_BITS-1:0]     low_addr_q;
  logic [SIDES-1:0][HALF_LINE_BITS-1:0] low_data_q;
  logic [SIDES-1:0]                    line_entry_valid;
  logic [SIDES-1:0]                    line_entry_ready;
  logic [SIDES-1:0][LINE_ENTRY_BITS-1:0] line_entry;

  logic                                ar_turn_q;
  logic                                ar_pick;
  logic                                ar_port_ready;
  logic                                ar_port_holding;
  logic [1:0]                          ar_id;
  logic [ADDR_BITS-1:0]                ar_addr;
  logic [3:0]                          ar_len;
  logic                                ar_issued_q;
  logic [1:0]                          ar_issued_lane_q;

  logic                                w_turn_q;
  logic                                w_pick;
  logic                                line_in_valid;
  logic                                line_in_ready_q;
  logic                                line_accept;
  logic                                line_taken;
  logic                                w_clk;
  logic                                w_enable;
  logic                                line_skid_valid_q;
  logic                                line_skid_next;
  logic [1:0]                          line_skid_id_q;
  logic [ADDR_BITS-1:0]                line_skid_addr_q;
  logic [LINE_BITS-1:0]                line_skid_data_q;
  logic                                aw_pending_q;
  logic                                w_pending_q;
  logic [1:0]                          w_id_q;
  logic [ADDR_BITS-1:0]                w_addr_q;
  logic [LINE_BITS-1:0]                w_data;
  logic [1:0]                          next_id;
  logic [ADDR_BITS-1:0]                next_addr;
  logic [LINE_BITS-1:0]                next_data;
  logic                                aw_issued_q;
  logic [1:0]                          aw_issued_lane_q;

  logic                                response_open_q;
  logic                                rready_q;
  logic                                bready_q;
  logic                                r_valid_q;
  logic [3:0]                          r_id_q;
  logic [LINE_BITS-1:0]                r_data_q;
  logic [1:0]                          r_resp_q;
  logic                                r_last_q;
  logic                                b_valid_q;
  logic [3:0]                          b_id_q;
  logic [1:0]                          b_resp_q;
  logic [LANES-1:0]                    r_hit;
  logic [LANES-1:0]                    b_hit;
  logic [LANES-1:0][READ_COUNT_BITS-1:0]  reads_issued_q;
  logic [LANES-1:0][READ_COUNT_BITS-1:0]  reads_done_q;
  logic [LANES-1:0][WRITE_COUNT_BITS-1:0] writes_issued_q;
  logic [LANES-1:0][WRITE_COUNT_BITS-1:0] writes_done_q;
  logic [LANES-1:0]                    reads_open_q;
  logic [LANES-1:0]                    writes_open_q;

  // side stations
  hsb_axi_side_station u_west_station (
    .clk(clk),
    .rst_n(rst_n),
    .lane_ar_valid(lane_ar_valid[1:0]),
    .lane_ar_ready(lane_ar_ready[1:0]),
    .lane_ar_addr(lane_ar_addr[1:0]),
    .lane_ar_len(lane_ar_len[1:0]),
    .lane_w_valid(lane_w_valid[1:0]),
    .lane_w_ready(lane_w_ready[1:0]),
    .lane_w_addr(lane_w_addr[1:0]),
    .lane_w_data(lane_w_data[1:0]),
    .lane_w_last(lane_w_last[1:0]),
    .lane_r_valid(lane_r_valid[1:0]),
    .lane_r_data(side_r_data[0]),
    .lane_r_last(side_r_last[0]),
    .lane_r_error(side_r_error[0]),
    .lane_b_valid(lane_b_valid[1:0]),
    .lane_b_error(side_b_error[0]),
    .ar_valid(side_ar_valid[0]),
    .ar_ready(side_ar_ready[0]),
    .ar_lane(side_ar_lane[0]),
    .ar_addr(side_ar_addr[0]),
    .ar_len(side_ar_len[0]),
    .half_valid(side_half_valid[0]),
    .half_ready(side_half_ready[0]),
    .half_lane(side_half_lane[0]),
    .half_high(side_half_high[0]),
    .half_addr(side_half_addr[0]),
    .half_data(side_half_data[0]),
    .r_valid(r_hit[1:0]),
    .r_data(r_data_q),
    .r_last(r_last_q),
    .r_error(|r_resp_q),
    .b_valid(b_hit[1:0]),
    .b_error(|b_resp_q)
  );

  hsb_axi_side_station u_east_station (
    .clk(clk),
    .rst_n(rst_n),
    .lane_ar_valid(lane_ar_valid[3:2]),
    .lane_ar_ready(lane_ar_ready[3:2]),
    .lane_ar_addr(lane_ar_addr[3:2]),
    .lane_ar_len(lane_ar_len[3:2]),
    .lane_w_valid(lane_w_valid[3:2]),
    .lane_w_ready(lane_w_ready[3:2]),
    .lane_w_addr(lane_w_addr[3:2]),
    .lane_w_data(lane_w_data[3:2]),
    .lane_w_last(lane_w_last[3:2]),
    .lane_r_valid(lane_r_valid[3:2]),
    .lane_r_data(side_r_data[1]),
    .lane_r_last(side_r_last[1]),
    .lane_r_error(side_r_error[1]),
    .lane_b_valid(lane_b_valid[3:2]),
    .lane_b_error(side_b_error[1]),
    .ar_valid(side_ar_valid[1]),
    .ar_ready(side_ar_ready[1]),
    .ar_lane(side_ar_lane[1]),
    .ar_addr(side_ar_addr[1]),
    .ar_len(side_ar_len[1]),
    .half_valid(side_half_valid[1]),
    .half_ready(side_half_ready[1]),
    .half_lane(side_half_lane[1]),
    .half_high(side_half_high[1]),
    .half_addr(side_half_addr[1]),
    .half_data(side_half_data[1]),
    .r_valid(r_hit[3:2]),
    .r_data(r_data_q),
    .r_last(r_last_q),
    .r_error(|r_resp_q),
    .b_valid(b_hit[3:2]),
    .b_error(|b_resp_q)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_return
    assign lane_r_data[lane] = side_r_data[lane / 2];
    assign lane_r_last[lane] = side_r_last[lane / 2];
    assign lane_r_error[lane] = side_r_error[lane / 2];
    assign lane_b_error[lane] = side_b_error[lane / 2];
  end

  // port reset
  // The port runs on the free clock: a root gate's enable would gather the side stations' valids from
  // across the hub band, and its clock pin sits a tree below the registers it gates, which left no time
  // for it. Synthesis gates the registers that load with a valid, and the entry stations load their
  // data registers only with a beat.
  always_ff @(posedge clk) begin
    port_rst_n_q <= rst_n;
  end

  // port entry stations, one for each side
  for (genvar side = 0; side < SIDES; side++) begin : gen_side
    hsb_quiet_station #(
      .WIDTH(AR_ENTRY_BITS)
    ) u_ar_station (
      .clk(clk),
      .rst_n(port_rst_n_q),
      .in_valid(side_ar_valid[side]),
      .in_ready(side_ar_ready[side]),
      .in_data({side_ar_lane[side], side_ar_addr[side], side_ar_len[side]}),
      .out_valid(ar_entry_valid[side]),
      .out_ready(ar_entry_ready[side]),
      .out_data(ar_entry[side]),
      .holding(ar_station_holding[side])
    );

    hsb_quiet_station #(
      .WIDTH(HALF_ENTRY_BITS)
    ) u_half_station (
      .clk(clk),
      .rst_n(port_rst_n_q),
      .in_valid(side_half_valid[side]),
      .in_ready(side_half_ready[side]),
      .in_data({side_half_lane[side], side_half_high[side], side_half_addr[side], side_half_data[side]}),
      .out_valid(half_entry_valid[side]),
      .out_ready(half_entry_ready[side]),
      .out_data(half_entry[side]),
      .holding()
    );

    // line assembly: a low half waits in its register and the high half behind it completes the
    // line, which the port takes straight from the station
    logic half_is_high;

    assign half_is_high = half_entry[side][HALF_ENTRY_BITS-2];
    assign line_entry_valid[side] = half_entry_valid[side] & half_is_high;
    assign half_entry_ready[side] = !half_is_high | line_entry_ready[side];
    assign line_entry[side] = {low_lane_q[side], low_addr_q[side],
                               half_entry[side][HALF_LINE_BITS-1:0], low_data_q[side]};

    always_ff @(posedge clk) begin
      if (!port_rst_n_q) begin
        low_valid_q[side] <= 1'b0;
      end else if (half_entry_valid[side] && !half_is_high) begin
        low_valid_q[side] <= 1'b1;
      end else if (line_entry_valid[side] && line_entry_ready[side]) begin
        low_valid_q[side] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (half_entry_valid[side] && !half_is_high) begin
        low_lane_q[side] <= half_entry[side][HALF_ENTRY_BITS-1];
        low_addr_q[side] <= half_entry[side][HALF_LINE_BITS +: ADDR_BITS];
        low_data_q[side] <= half_entry[side][HALF_LINE_BITS-1:0];
      end
    end

`ifndef SYNTHESIS
    // the side station sends a line's low half, then its high half
    always_ff @(posedge clk) begin
      if (gen_lane_port[0].reset_seen && port_rst_n_q && half_entry_valid[side]) begin
        assert (low_valid_q[side] == half_is_high);
      end
    end
`endif
  end

  // read requests, alternating between the sides
  assign ar_pick = (&ar_entry_valid) ? ar_turn_q : ar_entry_valid[1];
  assign ar_entry_ready[0] = ar_port_ready & !ar_pick;
  assign ar_entry_ready[1] = ar_port_ready & ar_pick;

  always_ff @(posedge clk) begin
    if (!port_rst_n_q) begin
      ar_turn_q <= 1'b0;
    end else if (ar_port_ready && (|ar_entry_valid)) begin
      ar_turn_q <= !ar_pick;
    end
  end

  // arready loads only the output station and the issue record
  hsb_quiet_station #(
    .WIDTH(AR_PORT_BITS)
  ) u_ar_port (
    .clk(clk),
    .rst_n(port_rst_n_q),
    .in_valid(|ar_entry_valid),
    .in_ready(ar_port_ready),
    .in_data({ar_pick, ar_entry[ar_pick]}),
    .out_valid(ar_port_valid),
    .out_ready(axi_arready),
    .out_data({ar_id, ar_addr, ar_len}),
    .holding(ar_port_holding)
  );

  always_ff @(posedge clk) begin
    if (!port_rst_n_q) begin
      ar_issued_q <= 1'b0;
    end else begin
      ar_issued_q <= ar_port_valid & axi_arready;
    end
    ar_issued_lane_q <= ar_id;
  end

  // lines, alternating between the sides
  assign line_in_valid = |line_entry_valid;
  assign w_pick = (&line_entry_valid) ? w_turn_q : line_entry_valid[1];
  assign line_entry_ready[0] = line_in_ready_q & !w_pick;
  assign line_entry_ready[1] = line_in_ready_q & w_pick;
  assign line_accept = line_in_valid & line_in_ready_q;

  always_ff @(posedge clk) begin
    if (!port_rst_n_q) begin
      w_turn_q <= 1'b0;
    end else if (line_accept) begin
      w_turn_q <= !w_pick;
    end
  end

  // line port, aw and w offered together and accepted in either order
  // the pins hang on the output register and a skid entry takes the next line, so awready and
  // wready load only the pending flags and the clock gates of the output register
  assign line_taken = (!aw_pending_q | axi_awready) & (!w_pending_q | axi_wready);
  assign line_skid_next = !line_taken & (line_skid_valid_q | line_accept);

  always_ff @(posedge clk) begin
    if (!port_rst_n_q) begin
      aw_pending_q <= 1'b0;
      w_pending_q <= 1'b0;
      line_skid_valid_q <= 1'b0;
      line_in_ready_q <= 1'b0;
      aw_issued_q <= 1'b0;
    end else begin
      if (line_taken) begin
        aw_pending_q <= line_skid_valid_q | line_accept;
        w_pending_q <= line_skid_valid_q | line_accept;
      end else begin
        aw_pending_q <= aw_pending_q & !axi_awready;
        w_pending_q <= w_pending_q & !axi_wready;
      end
      line_skid_valid_q <= line_skid_next;
      line_in_ready_q <= !line_skid_next;
      aw_issued_q <= aw_pending_q & axi_awready;
    end
    aw_issued_lane_q <= w_id_q;
  end

  // skid entry, gated by synthesis
  always_ff @(posedge clk) begin
    if (line_accept) begin
      line_skid_id_q <= {w_pick, line_entry[w_pick][LINE_ENTRY_BITS-1]};
      line_skid_addr_q <= line_entry[w_pick][LINE_BITS +: ADDR_BITS];
      line_skid_data_q <= line_entry[w_pick][LINE_BITS-1:0];
    end
  end

  // the next line comes from registers alone, so that awready and wready select it at the last gate; with no
  // line waiting the register takes data that no valid offers
  assign next_id = line_skid_valid_q ? line_skid_id_q : {w_pick, line_entry[w_pick][LINE_ENTRY_BITS-1]};
  assign next_addr = line_skid_valid_q ? line_skid_addr_q : line_entry[w_pick][LINE_BITS +: ADDR_BITS];
  assign next_data = line_skid_valid_q ? line_skid_data_q : line_entry[w_pick][LINE_BITS-1:0];

  // the gates load the output register, so awready and wready reach 19 gate enables rather than the
  // multiplexers of 554 registers, whose fanout left the readies' path 6 ps short (run r7). One gate for every
  // 32 registers keeps each gated branch of the clock tree shallow: a single gate for all 554 put 163 ps of
  // tree behind it and the whole tree 115 ps deeper.
  assign w_enable = (aw_pending_q | w_pending_q | line_skid_valid_q | line_in_valid) & line_taken;

  for (genvar group = 0; group < LINE_BITS / 32; group++) begin : gen_w_data
    logic        gated_clk;
    logic [31:0] w_data_q;

    hsb_clock_gate u_gate (
      .clk(clk),
      .enable(w_enable),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      w_data_q <= next_data[32*group +: 32];
    end

    assign w_data[32*group +: 32] = w_data_q;
  end

  hsb_clock_gate u_w_gate (
    .clk(clk),
    .enable(w_enable),
    .scan_en(scan_en),
    .gated_clk(w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_id_q <= next_id;
    w_addr_q <= next_addr;
  end

  // response ports
  // each R and B beat is registered as it comes and matched against the outstanding transactions
  // in the next cycle, on the way to the side stations. rready and bready have registers of their
  // own that drive nothing but the pins
  always_ff @(posedge clk) begin
    if (!port_rst_n_q) begin
      response_open_q <= 1'b0;
      rready_q <= 1'b0;
      bready_q <= 1'b0;
    end else begin
      response_open_q <= 1'b1;
      rready_q <= 1'b1;
      bready_q <= 1'b1;
    end
  end

  // the beats are taken every cycle and used only with their valids: a clock gate sits a tree above
  // its registers, and a valid from the pins reached it 74 ps late
  always_ff @(posedge clk) begin
    if (!port_rst_n_q) begin
      r_valid_q <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      r_valid_q <= axi_rvalid & response_open_q;
      b_valid_q <= axi_bvalid & response_open_q;
    end
  end

  always_ff @(posedge clk) begin
    r_id_q <= axi_rid;
    r_data_q <= axi_rdata;
    r_resp_q <= axi_rresp;
    r_last_q <= axi_rlast;
    b_id_q <= axi_bid;
    b_resp_q <= axi_bresp;
  end

  // outstanding transactions, where a beat for a lane with none is dropped
  // an issue is counted a cycle after its handshake, which is still before its first response
  // can leave the response register. issues and completions are counted apart and whether they
  // differ is kept in a register of its own, so a hit leaves for the side stations two gates after
  // the response register and only selects among values formed ahead
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_port
    logic                        read_issue;
    logic                        read_done;
    logic                        write_issue;
    logic                        write_done;
    logic                        read_last;
    logic                        write_last;
    logic                        reads_open_next;
    logic                        writes_open_next;

    assign r_hit[lane] = r_valid_q & (r_id_q == 4'(lane)) & reads_open_q[lane];
    assign b_hit[lane] = b_valid_q & (b_id_q == 4'(lane)) & writes_open_q[lane];
    assign read_issue = ar_issued_q & (ar_issued_lane_q == 2'(lane));
    assign read_done = r_hit[lane] & r_last_q;
    assign write_issue = aw_issued_q & (aw_issued_lane_q == 2'(lane));
    assign write_done = b_hit[lane];

    // one transaction outstanding, so that a completion alone closes the lane
    assign read_last = reads_issued_q[lane] == READ_COUNT_BITS'(reads_done_q[lane] + 1'b1);
    assign write_last = writes_issued_q[lane] == WRITE_COUNT_BITS'(writes_done_q[lane] + 1'b1);

    always_comb begin
      reads_open_next = reads_open_q[lane];
      if (read_issue && !read_done) begin
        reads_open_next = 1'b1;
      end else if (read_done && !read_issue) begin
        reads_open_next = !read_last;
      end
      writes_open_next = writes_open_q[lane];
      if (write_issue && !write_done) begin
        writes_open_next = 1'b1;
      end else if (write_done && !write_issue) begin
        writes_open_next = !write_last;
      end
    end

    always_ff @(posedge clk) begin
      if (!port_rst_n_q) begin
        reads_issued_q[lane] <= '0;
        reads_done_q[lane] <= '0;
        reads_open_q[lane] <= 1'b0;
        writes_issued_q[lane] <= '0;
        writes_done_q[lane] <= '0;
        writes_open_q[lane] <= 1'b0;
      end else begin
        if (read_issue) begin
          reads_issued_q[lane] <= reads_issued_q[lane] + 1'b1;
        end
        if (read_done) begin
          reads_done_q[lane] <= reads_done_q[lane] + 1'b1;
        end
        reads_open_q[lane] <= reads_open_next;
        if (write_issue) begin
          writes_issued_q[lane] <= writes_issued_q[lane] + 1'b1;
        end
        if (write_done) begin
          writes_done_q[lane] <= writes_done_q[lane] + 1'b1;
        end
        writes_open_q[lane] <= writes_open_next;
      end
    end

`ifndef SYNTHESIS
    // registers start at random values in simulation, and the reset chain passes a few of them on, so
    // the checks arm only after eight cycles of reset in a row
    logic [3:0] reset_cycles = '0;
    logic       reset_seen;

    always @(posedge clk) begin
      if (port_rst_n_q) begin
        if (!reset_cycles[3]) begin
          reset_cycles <= '0;
        end
      end else if (!reset_cycles[3]) begin
        reset_cycles <= reset_cycles + 1'b1;
      end
    end

    assign reset_seen = reset_cycles[3];

    always_ff @(posedge clk) begin
      if (reset_seen && port_rst_n_q && read_issue) begin
        assert (READ_COUNT_BITS'(reads_issued_q[lane] - reads_done_q[lane]) != '1);
      end
      if (reset_seen && port_rst_n_q && write_issue) begin
        assert (WRITE_COUNT_BITS'(writes_issued_q[lane] - writes_done_q[lane]) != '1);
      end
    end
`endif
  end

  // pins
  // the valids also follow the rst_n pin, since the memory resets with it at once while the port registers
  // leave their state only once the synchronized reset arrives, some five edges later
  assign axi_arvalid = ar_port_valid & pin_rst_n;
  assign axi_arid = {2'b00, ar_id};
  assign axi_araddr = ar_addr;
  assign axi_arlen = {4'b0000, ar_len};
  assign axi_arsize = LINE_SIZE;
  assign axi_arburst = BURST_INCR;
  assign axi_rready = rready_q;
  assign axi_awvalid = aw_pending_q & pin_rst_n;
  assign axi_awid = {2'b00, w_id_q};
  assign axi_awaddr = w_addr_q;
  assign axi_awlen = 8'd0;
  assign axi_awsize = LINE_SIZE;
  assign axi_awburst = BURST_INCR;
  assign axi_wvalid = w_pending_q & pin_rst_n;
  assign axi_wdata = w_data;
  assign axi_wstrb = '1;
  assign axi_wlast = 1'b1;
  assign axi_bready = bready_q;

endmodule
