module hsb_axi_hub
  import hsb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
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
  localparam int LINE_ENTRY_BITS = 1 + ADDR_BITS + LINE_BITS;
  // A lane has at most 40 read beats outstanding. Its writes are limited only by the memory
  // latency, so their count is given room for 1,023 lines.
  localparam int READ_COUNT_BITS = 6;
  localparam int WRITE_COUNT_BITS = 10;
  localparam logic [2:0] LINE_SIZE = 3'd6;
  localparam logic [1:0] BURST_INCR = 2'b01;

  logic                                port_rst_n_q;
  logic                                port_clk;
  logic                                port_clock_enable;

  logic [SIDES-1:0]                    side_ar_valid;
  logic [SIDES-1:0]                    side_ar_ready;
  logic [SIDES-1:0]                    side_ar_lane;
  logic [SIDES-1:0][ADDR_BITS-1:0]     side_ar_addr;
  logic [SIDES-1:0][3:0]               side_ar_len;
  logic [SIDES-1:0]                    side_line_valid;
  logic [SIDES-1:0]                    side_line_ready;
  logic [SIDES-1:0]                    side_line_lane;
  logic [SIDES-1:0][ADDR_BITS-1:0]     side_line_addr;
  logic [SIDES-1:0][LINE_BITS-1:0]     side_line_data;
  logic [SIDES-1:0][LINE_BITS-1:0]     side_r_data;
  logic [SIDES-1:0]                    side_r_last;
  logic [SIDES-1:0]                    side_r_error;
  logic [SIDES-1:0]                    side_b_error;

  logic [SIDES-1:0]                    ar_entry_valid;
  logic [SIDES-1:0]                    ar_entry_ready;
  logic [SIDES-1:0][AR_ENTRY_BITS-1:0] ar_entry;
  logic [SIDES-1:0]                    ar_station_holding;
  logic [SIDES-1:0]                    line_entry_valid;
  logic [SIDES-1:0]                    line_entry_ready;
  logic [SIDES-1:0][LINE_ENTRY_BITS-1:0] line_entry;
  logic [SIDES-1:0]                    line_station_holding;

  logic                                ar_valid_q;
  logic [1:0]                          ar_id_q;
  logic [ADDR_BITS-1:0]                ar_addr_q;
  logic [3:0]                          ar_len_q;
  logic                                ar_turn_q;
  logic                                ar_free;
  logic                                ar_pick;
  logic                                ar_load;

  logic                                aw_pending_q;
  logic                                w_pending_q;
  logic [1:0]                          w_id_q;
  logic [ADDR_BITS-1:0]                w_addr_q;
  logic [LINE_BITS-1:0]                w_data_q;
  logic                                w_turn_q;
  logic                                w_free;
  logic                                w_pick;
  logic                                w_load;

  logic                                response_ready_q;
  logic [LANES-1:0]                    r_hit;
  logic [LANES-1:0]                    r_valid_q;
  logic [LINE_BITS-1:0]                r_data_q;
  logic                                r_last_q;
  logic                                r_error_q;
  logic [LANES-1:0]                    b_hit;
  logic [LANES-1:0]                    b_valid_q;
  logic                                b_error_q;
  logic [LANES-1:0][READ_COUNT_BITS-1:0]  read_count_q;
  logic [LANES-1:0][WRITE_COUNT_BITS-1:0] write_count_q;

  // side stations
  hsb_axi_side_station u_west_station (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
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
    .line_valid(side_line_valid[0]),
    .line_ready(side_line_ready[0]),
    .line_lane(side_line_lane[0]),
    .line_addr(side_line_addr[0]),
    .line_data(side_line_data[0]),
    .r_valid(r_valid_q[1:0]),
    .r_data(r_data_q),
    .r_last(r_last_q),
    .r_error(r_error_q),
    .b_valid(b_valid_q[1:0]),
    .b_error(b_error_q)
  );

  hsb_axi_side_station u_east_station (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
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
    .line_valid(side_line_valid[1]),
    .line_ready(side_line_ready[1]),
    .line_lane(side_line_lane[1]),
    .line_addr(side_line_addr[1]),
    .line_data(side_line_data[1]),
    .r_valid(r_valid_q[3:2]),
    .r_data(r_data_q),
    .r_last(r_last_q),
    .r_error(r_error_q),
    .b_valid(b_valid_q[3:2]),
    .b_error(b_error_q)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_return
    assign lane_r_data[lane] = side_r_data[lane / 2];
    assign lane_r_last[lane] = side_r_last[lane / 2];
    assign lane_r_error[lane] = side_r_error[lane / 2];
    assign lane_b_error[lane] = side_b_error[lane / 2];
  end

  // port reset and clock gate
  always_ff @(posedge clk) begin
    port_rst_n_q <= rst_n;
  end

  assign port_clock_enable = !port_rst_n_q
                           | !response_ready_q
                           | (|ar_station_holding)
                           | (|line_station_holding)
                           | (|side_ar_valid)
                           | (|side_line_valid)
                           | ar_valid_q
                           | aw_pending_q
                           | w_pending_q
                           | axi_rvalid
                           | axi_bvalid
                           | (|r_valid_q)
                           | (|b_valid_q);

  hsb_clock_gate u_port_gate (
    .clk(clk),
    .enable(port_clock_enable),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

  // port entry stations, one for each side
  for (genvar side = 0; side < SIDES; side++) begin : gen_side
    hsb_bus_station #(
      .WIDTH(AR_ENTRY_BITS)
    ) u_ar_station (
      .clk(port_clk),
      .rst_n(port_rst_n_q),
      .in_valid(side_ar_valid[side]),
      .in_ready(side_ar_ready[side]),
      .in_data({side_ar_lane[side], side_ar_addr[side], side_ar_len[side]}),
      .out_valid(ar_entry_valid[side]),
      .out_ready(ar_entry_ready[side]),
      .out_data(ar_entry[side]),
      .holding(ar_station_holding[side])
    );

    hsb_bus_station #(
      .WIDTH(LINE_ENTRY_BITS)
    ) u_line_station (
      .clk(port_clk),
      .rst_n(port_rst_n_q),
      .in_valid(side_line_valid[side]),
      .in_ready(side_line_ready[side]),
      .in_data({side_line_lane[side], side_line_addr[side], side_line_data[side]}),
      .out_valid(line_entry_valid[side]),
      .out_ready(line_entry_ready[side]),
      .out_data(line_entry[side]),
      .holding(line_station_holding[side])
    );
  end

  // read requests, alternating between the sides
  assign ar_free = !ar_valid_q | axi_arready;
  assign ar_pick = (&ar_entry_valid) ? ar_turn_q : ar_entry_valid[1];
  assign ar_load = ar_free & (|ar_entry_valid);
  assign ar_entry_ready[0] = ar_free & !ar_pick;
  assign ar_entry_ready[1] = ar_free & ar_pick;

  always_ff @(posedge port_clk) begin
    if (!port_rst_n_q) begin
      ar_valid_q <= 1'b0;
      ar_turn_q <= 1'b0;
    end else begin
      if (ar_free) begin
        ar_valid_q <= |ar_entry_valid;
      end
      if (ar_load) begin
        ar_turn_q <= !ar_pick;
      end
    end
  end

  always_ff @(posedge port_clk) begin
    if (ar_load) begin
      ar_id_q <= {ar_pick, ar_entry[ar_pick][AR_ENTRY_BITS-1]};
      ar_addr_q <= ar_entry[ar_pick][4 +: ADDR_BITS];
      ar_len_q <= ar_entry[ar_pick][3:0];
    end
  end

  // lines, aw and w offered together and accepted in either order
  assign w_free = (!aw_pending_q | axi_awready) & (!w_pending_q | axi_wready);
  assign w_pick = (&line_entry_valid) ? w_turn_q : line_entry_valid[1];
  assign w_load = w_free & (|line_entry_valid);
  assign line_entry_ready[0] = w_free & !w_pick;
  assign line_entry_ready[1] = w_free & w_pick;

  always_ff @(posedge port_clk) begin
    if (!port_rst_n_q) begin
      aw_pending_q <= 1'b0;
      w_pending_q <= 1'b0;
      w_turn_q <= 1'b0;
    end else begin
      if (w_free) begin
        aw_pending_q <= |line_entry_valid;
        w_pending_q <= |line_entry_valid;
      end else begin
        aw_pending_q <= aw_pending_q & !axi_awready;
        w_pending_q <= w_pending_q & !axi_wready;
      end
      if (w_load) begin
        w_turn_q <= !w_pick;
      end
    end
  end

  always_ff @(posedge port_clk) begin
    if (w_load) begin
      w_id_q <= {w_pick, line_entry[w_pick][LINE_ENTRY_BITS-1]};
      w_addr_q <= line_entry[w_pick][LINE_BITS +: ADDR_BITS];
      w_data_q <= line_entry[w_pick][LINE_BITS-1:0];
    end
  end

  // read data and write responses, dropped when nothing is outstanding
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_port
    logic read_issue;
    logic read_done;
    logic write_issue;
    logic write_done;

    assign r_hit[lane] = axi_rvalid & response_ready_q & (axi_rid == 4'(lane)) & (|read_count_q[lane]);
    assign b_hit[lane] = axi_bvalid & response_ready_q & (axi_bid == 4'(lane)) & (|write_count_q[lane]);
    assign read_issue = ar_valid_q & axi_arready & (ar_id_q == 2'(lane));
    assign read_done = r_hit[lane] & axi_rlast;
    assign write_issue = aw_pending_q & axi_awready & (w_id_q == 2'(lane));
    assign write_done = b_hit[lane];

    always_ff @(posedge port_clk) begin
      if (!port_rst_n_q) begin
        read_count_q[lane] <= '0;
        write_count_q[lane] <= '0;
      end else begin
        if (read_issue && !read_done) begin
          read_count_q[lane] <= read_count_q[lane] + 1'b1;
        end else if (!read_issue && read_done) begin
          read_count_q[lane] <= read_count_q[lane] - 1'b1;
        end
        if (write_issue && !write_done) begin
          write_count_q[lane] <= write_count_q[lane] + 1'b1;
        end else if (!write_issue && write_done) begin
          write_count_q[lane] <= write_count_q[lane] - 1'b1;
        end
      end
    end

    always_ff @(posedge port_clk) begin
      if (port_rst_n_q && read_issue) begin
        assert (!(&read_count_q[lane]));
      end
      if (port_rst_n_q && write_issue) begin
        assert (!(&write_count_q[lane]));
      end
    end
  end

  always_ff @(posedge port_clk) begin
    if (!port_rst_n_q) begin
      response_ready_q <= 1'b0;
      r_valid_q <= '0;
      b_valid_q <= '0;
    end else begin
      response_ready_q <= 1'b1;
      r_valid_q <= r_hit;
      b_valid_q <= b_hit;
    end
  end

  always_ff @(posedge port_clk) begin
    if (axi_rvalid && response_ready_q) begin
      r_data_q <= axi_rdata;
      r_last_q <= axi_rlast;
      r_error_q <= |axi_rresp;
    end
    if (axi_bvalid && response_ready_q) begin
      b_error_q <= |axi_bresp;
    end
  end

  // pins
  assign axi_arvalid = ar_valid_q;
  assign axi_arid = {2'b00, ar_id_q};
  assign axi_araddr = ar_addr_q;
  assign axi_arlen = {4'b0000, ar_len_q};
  assign axi_arsize = LINE_SIZE;
  assign axi_arburst = BURST_INCR;
  assign axi_rready = response_ready_q;
  assign axi_awvalid = aw_pending_q;
  assign axi_awid = {2'b00, w_id_q};
  assign axi_awaddr = w_addr_q;
  assign axi_awlen = 8'd0;
  assign axi_awsize = LINE_SIZE;
  assign axi_awburst = BURST_INCR;
  assign axi_wvalid = w_pending_q;
  assign axi_wdata = w_data_q;
  assign axi_wstrb = '1;
  assign axi_wlast = 1'b1;
  assign axi_bready = response_ready_q;

endmodule
