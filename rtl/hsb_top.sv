module hsb_top
  import hsb_pkg::*;
(
  input  logic                          clk,
  input  logic                          hclk,
  input  logic                          rst_n,
  input  logic                          hresetn,
  input  logic                          scan_en,
  input  logic [24:0]                   scan_in,
  output logic [24:0]                   scan_out,

  // demappers
  input  logic [LANES-1:0]              demap_valid,
  output logic [LANES-1:0]              demap_ready,
  input  logic [LANES*BEAT_BITS-1:0]    demap_llr,
  input  logic [LANES-1:0]              demap_first,
  input  logic [LANES-1:0]              demap_last,
  input  logic [LANES*TAG_BITS-1:0]     demap_tag,

  // decoders
  output logic [LANES-1:0]              decoder_valid,
  input  logic [LANES-1:0]              decoder_ready,
  output logic [LANES*BEAT_BITS-1:0]    decoder_llr,
  output logic [LANES-1:0]              decoder_first,
  output logic [LANES-1:0]              decoder_last,
  output logic [LANES*TAG_BITS-1:0]     decoder_tag,

  // axi master
  output logic                          axi_arvalid,
  input  logic                          axi_arready,
  output logic [3:0]                    axi_arid,
  output logic [ADDR_BITS-1:0]          axi_araddr,
  output logic [7:0]                    axi_arlen,
  output logic [2:0]                    axi_arsize,
  output logic [1:0]                    axi_arburst,
  input  logic                          axi_rvalid,
  output logic                          axi_rready,
  input  logic [3:0]                    axi_rid,
  input  logic [LINE_BITS-1:0]          axi_rdata,
  input  logic [1:0]                    axi_rresp,
  input  logic                          axi_rlast,
  output logic                          axi_awvalid,
  input  logic                          axi_awready,
  output logic [3:0]                    axi_awid,
  output logic [ADDR_BITS-1:0]          axi_awaddr,
  output logic [7:0]                    axi_awlen,
  output logic [2:0]                    axi_awsize,
  output logic [1:0]                    axi_awburst,
  output logic                          axi_wvalid,
  input  logic                          axi_wready,
  output logic [LINE_BITS-1:0]          axi_wdata,
  output logic [LINE_BITS/8-1:0]        axi_wstrb,
  output logic                          axi_wlast,
  input  logic                          axi_bvalid,
  output logic                          axi_bready,
  input  logic [3:0]                    axi_bid,
  input  logic [1:0]                    axi_bresp,

  // mac feedback
  input  logic                          feedback_valid,
  output logic                          feedback_ready,
  input  logic [31:0]                   feedback_msg,

  // ahb-lite slave
  input  logic                          ahb_hsel,
  input  logic [31:0]                   ahb_haddr,
  input  logic [1:0]                    ahb_htrans,
  input  logic                          ahb_hwrite,
  input  logic [2:0]                    ahb_hsize,
  input  logic [2:0]                    ahb_hburst,
  input  logic [3:0]                    ahb_hprot,
  input  logic [31:0]                   ahb_hwdata,
  input  logic                          ahb_hready,
  output logic                          ahb_hreadyout,
  output logic                          ahb_hresp,
  output logic [31:0]                   ahb_hrdata,
  output logic                          ahb_irq
);

  localparam int PM_RESET = LANES;
  localparam int HUB_RESET = LANES + 1;
  localparam int REGISTERS_RESET = LANES + 2;
  localparam int FEEDBACK_RESET = LANES + 3;
  localparam int CORE_RESETS = LANES + 4;

  logic [CORE_RESETS-1:0]               core_rst_n;
  logic                                 ahb_rst_n;

  logic [LANES:0][LANES-1:0]            slot_valid;
  logic [LANES:0][LANES-1:0]            slot_ready;
  logic [LANES:0][LANES*SLOT_BITS-1:0]  slot_data;

  logic [LANES-1:0]                     lane_ar_valid;
  logic [LANES-1:0]                     lane_ar_ready;
  logic [LANES-1:0][ADDR_BITS-1:0]      lane_ar_addr;
  logic [LANES-1:0][3:0]                lane_ar_len;
  logic [LANES-1:0]                     lane_r_valid;
  logic [LANES-1:0][LINE_BITS-1:0]      lane_r_data;
  logic [LANES-1:0]                     lane_r_last;
  logic [LANES-1:0]                     lane_r_error;
  logic [LANES-1:0]                     lane_w_valid;
  logic [LANES-1:0]                     lane_w_ready;
  logic [LANES-1:0][ADDR_BITS-1:0]      lane_w_addr;
  logic [LANES-1:0][HALF_LINE_BITS-1:0] lane_w_data;
  logic [LANES-1:0]                     lane_w_last;
  logic [LANES-1:0]                     lane_b_valid;
  logic [LANES-1:0]                     lane_b_error;

  logic [LANES-1:0]                     pm_req_valid;
  logic [LANES-1:0]                     pm_req_ready;
  logic [LANES-1:0][PM_OP_BITS-1:0]     pm_req_op;
  logic [LANES-1:0][PM_REQ_BITS-1:0]    pm_req_data;
  logic [LANES-1:0]                     pm_rsp_valid;
  logic [LANES-1:0][PM_RSP_BITS-1:0]    pm_rsp_data;
  logic [LANES-1:0]                     pm_prep_valid;
  logic [LANES-1:0]                     pm_prep_ready;
  logic [LANES-1:0][DESC_BITS-1:0]      pm_prep_desc;
  logic [LANES-1:0]                     pm_cancel_valid;
  logic [LANES-1:0][DESC_BITS-1:0]      pm_cancel_desc;

  logic [LANES-1:0]                     cfg_enable;
  logic [LANES-1:0][2:0]                cfg_width_max;
  logic [LANES-1:0][BASE_BITS-1:0]      cfg_base;
  logic [LANES-1:0]                     stat_block_done;
  logic [LANES-1:0]                     stat_unstored;
  logic [LANES-1:0]                     stat_axi_error;
  logic [LANES-1:0]                     stat_idle;

  logic                                 msg_valid;
  logic                                 msg_credit;
  logic [31:0]                          msg_data;
  logic                                 pm_stat_ready;
  logic [12:0]                          pm_free_pages;
  logic [12:0]                          pm_reserved_pages;
  logic                                 pm_unknown_msg;
  logic                                 pm_dup_ack;

  logic                                 bridge_req;
  logic                                 bridge_commit;
  logic                                 bridge_write;
  logic [9:0]                           bridge_addr;
  logic [31:0]                          bridge_wdata;
  logic                                 bridge_ack;
  logic [31:0]                          bridge_rdata;
  logic                                 core_ready;
  logic                                 core_irq;

  // resets
  hsb_reset_sync #(
    .CORE_RESETS(CORE_RESETS)
  ) u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .core_rst_n(core_rst_n),
    .ahb_rst_n(ahb_rst_n)
  );

  // llr slots: demappers on the west edge of lane 0, decoders on the east edge of lane 3, each through a
  // station at the die edge, so that the ports face registers of the top and not the lanes' own
  for (genvar slot = 0; slot < LANES; slot++) begin : gen_slot
    logic [SLOT_BITS-1:0] decoder_beat;

    hsb_edge_station #(
      .WIDTH(SLOT_BITS)
    ) u_west_station (
      .clk(clk),
      .rst_n(core_rst_n[0]),
      .in_valid(demap_valid[slot]),
      .in_ready(demap_ready[slot]),
      .in_data({demap_tag[TAG_BITS*slot +: TAG_BITS], demap_last[slot], demap_first[slot],
                demap_llr[BEAT_BITS*slot +: BEAT_BITS]}),
      .out_valid(slot_valid[0][slot]),
      .out_ready(slot_ready[0][slot]),
      .out_data(slot_data[0][SLOT_BITS*slot +: SLOT_BITS])
    );

    hsb_decoder_station #(
      .WIDTH(SLOT_BITS)
    ) u_east_station (
      .clk(clk),
      .rst_n(core_rst_n[LANES-1]),
      .scan_en(scan_en),
      .in_valid(slot_valid[LANES][slot]),
      .in_ready(slot_ready[LANES][slot]),
      .in_data(slot_data[LANES][SLOT_BITS*slot +: SLOT_BITS]),
      .out_valid(decoder_valid[slot]),
      .out_ready(decoder_ready[slot]),
      .out_data(decoder_beat)
    );

    assign decoder_llr[BEAT_BITS*slot +: BEAT_BITS] = decoder_beat[BEAT_BITS-1:0];
    assign decoder_first[slot] = decoder_beat[BEAT_BITS];
    assign decoder_last[slot] = decoder_beat[BEAT_BITS + 1];
    assign decoder_tag[TAG_BITS*slot +: TAG_BITS] = decoder_beat[BEAT_BITS + 2 +: TAG_BITS];
  end

  // lanes
  hsb_lane u_lane0 (
    .clk(clk),
    .rst_n(core_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .slot_in_valid(slot_valid[0]),
    .slot_in_ready(slot_ready[0]),
    .slot_in_data(slot_data[0]),
    .slot_out_valid(slot_valid[1]),
    .slot_out_ready(slot_ready[1]),
    .slot_out_data(slot_data[1]),
    .axi_ar_valid(lane_ar_valid[0]),
    .axi_ar_ready(lane_ar_ready[0]),
    .axi_ar_addr(lane_ar_addr[0]),
    .axi_ar_len(lane_ar_len[0]),
    .axi_r_valid(lane_r_valid[0]),
    .axi_r_data(lane_r_data[0]),
    .axi_r_last(lane_r_last[0]),
    .axi_r_error(lane_r_error[0]),
    .axi_w_valid(lane_w_valid[0]),
    .axi_w_ready(lane_w_ready[0]),
    .axi_w_addr(lane_w_addr[0]),
    .axi_w_data(lane_w_data[0]),
    .axi_w_last(lane_w_last[0]),
    .axi_b_valid(lane_b_valid[0]),
    .axi_b_error(lane_b_error[0]),
    .pm_req_valid(pm_req_valid[0]),
    .pm_req_ready(pm_req_ready[0]),
    .pm_req_op(pm_req_op[0]),
    .pm_req_data(pm_req_data[0]),
    .pm_rsp_valid(pm_rsp_valid[0]),
    .pm_rsp_data(pm_rsp_data[0]),
    .pm_prep_valid(pm_prep_valid[0]),
    .pm_prep_ready(pm_prep_ready[0]),
    .pm_prep_desc(pm_prep_desc[0]),
    .pm_cancel_valid(pm_cancel_valid[0]),
    .pm_cancel_desc(pm_cancel_desc[0]),
    .cfg_enable(cfg_enable[0]),
    .cfg_width_max(cfg_width_max[0]),
    .cfg_base(cfg_base[0]),
    .stat_block_done(stat_block_done[0]),
    .stat_unstored(stat_unstored[0]),
    .stat_axi_error(stat_axi_error[0]),
    .stat_idle(stat_idle[0])
  );

  hsb_lane u_lane1 (
    .clk(clk),
    .rst_n(core_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .slot_in_valid(slot_valid[1]),
    .slot_in_ready(slot_ready[1]),
    .slot_in_data(slot_data[1]),
    .slot_out_valid(slot_valid[2]),
    .slot_out_ready(slot_ready[2]),
    .slot_out_data(slot_data[2]),
    .axi_ar_valid(lane_ar_valid[1]),
    .axi_ar_ready(lane_ar_ready[1]),
    .axi_ar_addr(lane_ar_addr[1]),
    .axi_ar_len(lane_ar_len[1]),
    .axi_r_valid(lane_r_valid[1]),
    .axi_r_data(lane_r_data[1]),
    .axi_r_last(lane_r_last[1]),
    .axi_r_error(lane_r_error[1]),
    .axi_w_valid(lane_w_valid[1]),
    .axi_w_ready(lane_w_ready[1]),
    .axi_w_addr(lane_w_addr[1]),
    .axi_w_data(lane_w_data[1]),
    .axi_w_last(lane_w_last[1]),
    .axi_b_valid(lane_b_valid[1]),
    .axi_b_error(lane_b_error[1]),
    .pm_req_valid(pm_req_valid[1]),
    .pm_req_ready(pm_req_ready[1]),
    .pm_req_op(pm_req_op[1]),
    .pm_req_data(pm_req_data[1]),
    .pm_rsp_valid(pm_rsp_valid[1]),
    .pm_rsp_data(pm_rsp_data[1]),
    .pm_prep_valid(pm_prep_valid[1]),
    .pm_prep_ready(pm_prep_ready[1]),
    .pm_prep_desc(pm_prep_desc[1]),
    .pm_cancel_valid(pm_cancel_valid[1]),
    .pm_cancel_desc(pm_cancel_desc[1]),
    .cfg_enable(cfg_enable[1]),
    .cfg_width_max(cfg_width_max[1]),
    .cfg_base(cfg_base[1]),
    .stat_block_done(stat_block_done[1]),
    .stat_unstored(stat_unstored[1]),
    .stat_axi_error(stat_axi_error[1]),
    .stat_idle(stat_idle[1])
  );

  hsb_lane u_lane2 (
    .clk(clk),
    .rst_n(core_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .slot_in_valid(slot_valid[2]),
    .slot_in_ready(slot_ready[2]),
    .slot_in_data(slot_data[2]),
    .slot_out_valid(slot_valid[3]),
    .slot_out_ready(slot_ready[3]),
    .slot_out_data(slot_data[3]),
    .axi_ar_valid(lane_ar_valid[2]),
    .axi_ar_ready(lane_ar_ready[2]),
    .axi_ar_addr(lane_ar_addr[2]),
    .axi_ar_len(lane_ar_len[2]),
    .axi_r_valid(lane_r_valid[2]),
    .axi_r_data(lane_r_data[2]),
    .axi_r_last(lane_r_last[2]),
    .axi_r_error(lane_r_error[2]),
    .axi_w_valid(lane_w_valid[2]),
    .axi_w_ready(lane_w_ready[2]),
    .axi_w_addr(lane_w_addr[2]),
    .axi_w_data(lane_w_data[2]),
    .axi_w_last(lane_w_last[2]),
    .axi_b_valid(lane_b_valid[2]),
    .axi_b_error(lane_b_error[2]),
    .pm_req_valid(pm_req_valid[2]),
    .pm_req_ready(pm_req_ready[2]),
    .pm_req_op(pm_req_op[2]),
    .pm_req_data(pm_req_data[2]),
    .pm_rsp_valid(pm_rsp_valid[2]),
    .pm_rsp_data(pm_rsp_data[2]),
    .pm_prep_valid(pm_prep_valid[2]),
    .pm_prep_ready(pm_prep_ready[2]),
    .pm_prep_desc(pm_prep_desc[2]),
    .pm_cancel_valid(pm_cancel_valid[2]),
    .pm_cancel_desc(pm_cancel_desc[2]),
    .cfg_enable(cfg_enable[2]),
    .cfg_width_max(cfg_width_max[2]),
    .cfg_base(cfg_base[2]),
    .stat_block_done(stat_block_done[2]),
    .stat_unstored(stat_unstored[2]),
    .stat_axi_error(stat_axi_error[2]),
    .stat_idle(stat_idle[2])
  );

  hsb_lane u_lane3 (
    .clk(clk),
    .rst_n(core_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .slot_in_valid(slot_valid[3]),
    .slot_in_ready(slot_ready[3]),
    .slot_in_data(slot_data[3]),
    .slot_out_valid(slot_valid[4]),
    .slot_out_ready(slot_ready[4]),
    .slot_out_data(slot_data[4]),
    .axi_ar_valid(lane_ar_valid[3]),
    .axi_ar_ready(lane_ar_ready[3]),
    .axi_ar_addr(lane_ar_addr[3]),
    .axi_ar_len(lane_ar_len[3]),
    .axi_r_valid(lane_r_valid[3]),
    .axi_r_data(lane_r_data[3]),
    .axi_r_last(lane_r_last[3]),
    .axi_r_error(lane_r_error[3]),
    .axi_w_valid(lane_w_valid[3]),
    .axi_w_ready(lane_w_ready[3]),
    .axi_w_addr(lane_w_addr[3]),
    .axi_w_data(lane_w_data[3]),
    .axi_w_last(lane_w_last[3]),
    .axi_b_valid(lane_b_valid[3]),
    .axi_b_error(lane_b_error[3]),
    .pm_req_valid(pm_req_valid[3]),
    .pm_req_ready(pm_req_ready[3]),
    .pm_req_op(pm_req_op[3]),
    .pm_req_data(pm_req_data[3]),
    .pm_rsp_valid(pm_rsp_valid[3]),
    .pm_rsp_data(pm_rsp_data[3]),
    .pm_prep_valid(pm_prep_valid[3]),
    .pm_prep_ready(pm_prep_ready[3]),
    .pm_prep_desc(pm_prep_desc[3]),
    .pm_cancel_valid(pm_cancel_valid[3]),
    .pm_cancel_desc(pm_cancel_desc[3]),
    .cfg_enable(cfg_enable[3]),
    .cfg_width_max(cfg_width_max[3]),
    .cfg_base(cfg_base[3]),
    .stat_block_done(stat_block_done[3]),
    .stat_unstored(stat_unstored[3]),
    .stat_axi_error(stat_axi_error[3]),
    .stat_idle(stat_idle[3])
  );

  // page manager
  hsb_page_manager u_page_manager (
    .clk(clk),
    .rst_n(core_rst_n[PM_RESET]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .lane_req_valid(pm_req_valid),
    .lane_req_ready(pm_req_ready),
    .lane_req_op(pm_req_op),
    .lane_req_data(pm_req_data),
    .lane_rsp_valid(pm_rsp_valid),
    .lane_rsp_data(pm_rsp_data),
    .lane_prep_valid(pm_prep_valid),
    .lane_prep_ready(pm_prep_ready),
    .lane_prep_desc(pm_prep_desc),
    .lane_cancel_valid(pm_cancel_valid),
    .lane_cancel_desc(pm_cancel_desc),
    .msg_valid(msg_valid),
    .msg_credit(msg_credit),
    .msg_data(msg_data),
    .stat_ready(pm_stat_ready),
    .stat_free_pages(pm_free_pages),
    .stat_reserved_pages(pm_reserved_pages),
    .stat_unknown_msg(pm_unknown_msg),
    .stat_dup_ack(pm_dup_ack)
  );

  // axi hub
  hsb_axi_hub u_axi_hub (
    .clk(clk),
    .rst_n(core_rst_n[HUB_RESET]),
    .pin_rst_n(rst_n),
    .scan_en(scan_en),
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

  // mac feedback
  hsb_feedback_port u_feedback_port (
    .clk(clk),
    .rst_n(core_rst_n[FEEDBACK_RESET]),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .feedback_valid(feedback_valid),
    .feedback_ready(feedback_ready),
    .feedback_msg(feedback_msg),
    .msg_valid(msg_valid),
    .msg_credit(msg_credit),
    .msg_data(msg_data)
  );

  // registers and their ahb bridge
  hsb_registers u_registers (
    .clk(clk),
    .rst_n(core_rst_n[REGISTERS_RESET]),
    .bridge_req(bridge_req),
    .bridge_commit(bridge_commit),
    .bridge_write(bridge_write),
    .bridge_addr(bridge_addr),
    .bridge_wdata(bridge_wdata),
    .bridge_ack(bridge_ack),
    .bridge_rdata(bridge_rdata),
    .core_ready(core_ready),
    .irq(core_irq),
    .pm_ready(pm_stat_ready),
    .pm_free_pages(pm_free_pages),
    .pm_reserved_pages(pm_reserved_pages),
    .pm_unknown_msg(pm_unknown_msg),
    .pm_dup_ack(pm_dup_ack),
    .lane_block_done(stat_block_done),
    .lane_unstored(stat_unstored),
    .lane_axi_error(stat_axi_error),
    .lane_idle(stat_idle),
    .lane_cfg_enable(cfg_enable),
    .lane_cfg_width_max(cfg_width_max),
    .lane_cfg_base(cfg_base)
  );

  hsb_ahb_bridge u_ahb_bridge (
    .hclk(hclk),
    .hresetn(hresetn),
    .rst_n(ahb_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq),
    .core_req(bridge_req),
    .core_commit(bridge_commit),
    .core_write(bridge_write),
    .core_addr(bridge_addr),
    .core_wdata(bridge_wdata),
    .core_ack(bridge_ack),
    .core_rdata(bridge_rdata),
    .core_ready(core_ready),
    .core_irq(core_irq)
  );

  // the top's own chains, 20 to 24, are tied off until scan insertion
  assign scan_out[24:20] = '0;

endmodule
