module hsb_lane
  import hsb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [3:0]                 scan_in,
  output logic [3:0]                 scan_out,

  input  logic [3:0]                 slot_in_valid,
  output logic [3:0]                 slot_in_ready,
  input  logic [4*SLOT_BITS-1:0]     slot_in_data,
  output logic [3:0]                 slot_out_valid,
  input  logic [3:0]                 slot_out_ready,
  output logic [4*SLOT_BITS-1:0]     slot_out_data,

  output logic                       axi_ar_valid,
  input  logic                       axi_ar_ready,
  output logic [ADDR_BITS-1:0]       axi_ar_addr,
  output logic [3:0]                 axi_ar_len,
  input  logic                       axi_r_valid,
  input  logic [LINE_BITS-1:0]       axi_r_data,
  input  logic                       axi_r_last,
  input  logic                       axi_r_error,
  output logic                       axi_w_valid,
  input  logic                       axi_w_ready,
  output logic [ADDR_BITS-1:0]       axi_w_addr,
  output logic [HALF_LINE_BITS-1:0]  axi_w_data,
  output logic                       axi_w_last,
  input  logic                       axi_b_valid,
  input  logic                       axi_b_error,

  output logic                       pm_req_valid,
  input  logic                       pm_req_ready,
  output logic [PM_OP_BITS-1:0]      pm_req_op,
  output logic [PM_REQ_BITS-1:0]     pm_req_data,
  input  logic                       pm_rsp_valid,
  input  logic [PM_RSP_BITS-1:0]     pm_rsp_data,
  input  logic                       pm_prep_valid,
  output logic                       pm_prep_ready,
  input  logic [DESC_BITS-1:0]       pm_prep_desc,
  input  logic                       pm_cancel_valid,
  input  logic [DESC_BITS-1:0]       pm_cancel_desc,

  input  logic                       cfg_enable,
  input  logic [2:0]                 cfg_width_max,
  input  logic [BASE_BITS-1:0]       cfg_base,

  output logic                       stat_block_done,
  output logic                       stat_unstored,
  output logic                       stat_axi_error,
  output logic                       stat_idle
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // reset and configuration, on the free-running clock
  logic                 reset_n;
  logic                 enable_q;
  logic [2:0]           width_max_q;
  logic [BASE_BITS-1:0] base_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    enable_q <= cfg_enable;
    width_max_q <= cfg_width_max;
    base_q <= cfg_base;
  end

  // root clock gates
  // every valid that crosses between the groups also holds the datapath gate open, so the handshakes
  // between the groups need no enable term
  logic enable_datapath;
  logic enable_axi;
  logic enable_pm;
  logic clk_datapath;
  logic clk_axi;
  logic clk_pm;

  hsb_clock_gate u_gate_datapath (
    .clk       (clk),
    .enable    (enable_datapath),
    .scan_en   (scan_en),
    .gated_clk (clk_datapath)
  );

  hsb_clock_gate u_gate_axi (
    .clk       (clk),
    .enable    (enable_axi),
    .scan_en   (scan_en),
    .gated_clk (clk_axi)
  );

  hsb_clock_gate u_gate_pm (
    .clk       (clk),
    .enable    (enable_pm),
    .scan_en   (scan_en),
    .gated_clk (clk_pm)
  );

  // slot stations
  logic                 own_in_valid;
  logic                 own_in_ready;
  logic [SLOT_BITS-1:0] own_in_data;
  logic                 own_out_valid;
  logic                 own_out_ready;
  logic [SLOT_BITS-1:0] own_out_data;
  logic                 control_in_ready;
  logic                 east_valid;

  assign own_in_ready = control_in_ready;

  hsb_slot_station #(
    .READY_INSIDE(1'b1)
  ) u_station_own_in (
    .clk       (clk),
    .rst_n     (reset_n),
    .enable    (enable_q),
    .in_valid  (slot_in_valid[0]),
    .in_ready  (slot_in_ready[0]),
    .in_data   (slot_in_data[SLOT_BITS-1:0]),
    .out_valid (own_in_valid),
    .out_ready (own_in_ready),
    .out_data  (own_in_data),
    .holding   ()
  );

  for (genvar s = 1; s < 4; s++) begin : g_pass
    hsb_slot_station u_station (
      .clk       (clk),
      .rst_n     (reset_n),
      .enable    (enable_q),
      .in_valid  (slot_in_valid[s]),
      .in_ready  (slot_in_ready[s]),
      .in_data   (slot_in_data[SLOT_BITS*s +: SLOT_BITS]),
      .out_valid (slot_out_valid[s-1]),
      .out_ready (slot_out_ready[s-1]),
      .out_data  (slot_out_data[SLOT_BITS*(s-1) +: SLOT_BITS]),
      .holding   ()
    );
  end

  hsb_slot_station u_station_own_out (
    .clk       (clk),
    .rst_n     (reset_n),
    .enable    (enable_q),
    .in_valid  (own_out_valid),
    .in_ready  (own_out_ready),
    .in_data   (own_out_data),
    .out_valid (slot_out_valid[3]),
    .out_ready (slot_out_ready[3]),
    .out_data  (slot_out_data[SLOT_BITS*3 +: SLOT_BITS]),
    .holding   ()
  );

  assign own_out_valid = east_valid;

  // axi port registers
  logic                      ar_valid;
  logic                      ar_ready;
  logic [ADDR_BITS-1:0]      ar_addr;
  logic [3:0]                ar_len;
  logic                      ar_load;
  logic                      ar_holding;
  logic                      w_valid;
  logic                      w_ready;
  logic [ADDR_BITS-1:0]      w_addr;
  logic [HALF_LINE_BITS-1:0] w_data;
  logic                      w_last;
  logic                      w_load;
  logic                      w_holding;
  logic                      r_valid_q;
  logic [LINE_BITS-1:0]      r_data_q;
  logic                      r_last_q;
  logic                      r_error_q;
  logic                      b_valid_q;
  logic                      b_error_q;

  assign ar_load = ar_valid & ar_ready;
  assign w_load = w_valid & w_ready;

  // the ready inputs load only the stations' state, never the prefetcher's or the write-back's counters
  hsb_bus_station #(
    .WIDTH(ADDR_BITS + 4)
  ) u_ar_station (
    .clk      (clk_axi),
    .rst_n    (reset_n),
    .in_valid (ar_valid),
    .in_ready (ar_ready),
    .in_data  ({ar_len, ar_addr}),
    .out_valid(axi_ar_valid),
    .out_ready(axi_ar_ready),
    .out_data ({axi_ar_len, axi_ar_addr}),
    .holding  (ar_holding)
  );

  hsb_bus_station #(
    .WIDTH(ADDR_BITS + HALF_LINE_BITS + 1)
  ) u_w_station (
    .clk      (clk_axi),
    .rst_n    (reset_n),
    .in_valid (w_valid),
    .in_ready (w_ready),
    .in_data  ({w_last, w_data, w_addr}),
    .out_valid(axi_w_valid),
    .out_ready(axi_w_ready),
    .out_data ({axi_w_last, axi_w_data, axi_w_addr}),
    .holding  (w_holding)
  );

  // r and b are never stalled, so their capture registers run on the free clock: an enable from these inputs
  // would reach the root gate after its latch has closed
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r_valid_q <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      r_valid_q <= axi_r_valid;
      b_valid_q <= axi_b_valid;
    end
  end

  // the read data is taken every cycle and used only with r_valid_q, since an enable from the port
  // would have to fan out to every data bit within the port's budget
  always_ff @(posedge clk) begin
    r_data_q <= axi_r_data;
    r_last_q <= axi_r_last;
    r_error_q <= axi_r_error;
  end

  always_ff @(posedge clk) begin
    if (axi_b_valid) begin
      b_error_q <= axi_b_error;
    end
  end

  // page-manager port registers
  logic                   request_valid;
  logic                   request_ready;
  logic [PM_OP_BITS-1:0]  request_op;
  logic [PM_REQ_BITS-1:0] request_data;
  logic                   request_load;
  logic                   request_holding;
  logic                   rsp_valid_q;
  logic [PM_RSP_BITS-1:0] rsp_data_q;
  logic                   prep_valid_q;
  logic [DESC_BITS-1:0]   prep_desc_q;
  logic                   prep_take;
  logic                   prep_pop;
  logic                   prep_accept;
  logic                   prep_valid_next;
  logic                   prep_cancel;
  logic                   prep_held;
  logic                   prep_drop;
  logic                   cancel_valid_q;
  logic [DESC_BITS-1:0]   cancel_desc_q;

  assign request_load = request_valid & request_ready;

  // pm_req_ready loads only the station's state
  hsb_bus_station #(
    .WIDTH(PM_OP_BITS + PM_REQ_BITS)
  ) u_request_station (
    .clk      (clk_pm),
    .rst_n    (reset_n),
    .in_valid (request_valid),
    .in_ready (request_ready),
    .in_data  ({request_op, request_data}),
    .out_valid(pm_req_valid),
    .out_ready(pm_req_ready),
    .out_data ({pm_req_op, pm_req_data}),
    .holding  (request_holding)
  );
  // a cancel, or a block that holds the descriptor, drops the prepared descriptor waiting here for the queue
  assign prep_accept = pm_prep_valid & pm_prep_ready;
  assign prep_cancel = cancel_valid_q & prep_valid_q & prep_desc_q == cancel_desc_q;
  assign prep_drop = prep_cancel | prep_held;
  assign prep_pop = prep_valid_q & prep_take;
  assign prep_valid_next = prep_accept | (prep_valid_q & !prep_pop & !prep_drop);

  // responses, prepared descriptors and cancels are captured on the free clock, like r and b
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_valid_q <= 1'b0;
      prep_valid_q <= 1'b0;
      pm_prep_ready <= 1'b0;
      cancel_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= pm_rsp_valid;
      prep_valid_q <= prep_valid_next;
      pm_prep_ready <= !prep_valid_next;
      cancel_valid_q <= pm_cancel_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pm_rsp_valid) begin
      rsp_data_q <= pm_rsp_data;
    end
    if (prep_accept) begin
      prep_desc_q <= pm_prep_desc;
    end
    if (pm_cancel_valid) begin
      cancel_desc_q <= pm_cancel_desc;
    end
  end

  // prefetch, header and write-back buffers
  logic                   pb_rd_en;
  logic                   pb_rd_grant;
  logic                   pb_read;
  logic [7:0]             pb_rd_addr;
  logic [LINE_BITS-1:0]   pb_rd_data;
  logic                   pb_wr_en;
  logic [7:0]             pb_wr_addr;
  logic [LINE_BITS-1:0]   pb_wr_data;
  logic [7:0]             pb_addr;
  logic                   hb_rd_en;
  logic [7:0]             hb_rd_addr;
  logic [HEADER_BITS-1:0] hb_rd_data;
  logic                   hb_wr_en;
  logic [7:0]             hb_wr_addr;
  logic [HEADER_BITS-1:0] hb_wr_data;
  logic                   wb_ram_ce;
  logic                   wb_ram_we;
  logic [5:0]             wb_ram_addr;
  logic [LINE_BITS-1:0]   wb_ram_wdata;
  logic [LINE_BITS-1:0]   wb_ram_rdata;

  // the unpacker reads first unless a line has waited two cycles; its request and the grant are both flops
  assign pb_read = pb_rd_en & pb_rd_grant;
  assign pb_addr = pb_read ? pb_rd_addr : pb_wr_addr;

  for (genvar k = 0; k < 4; k++) begin : g_prefetch
    hsb_sram_256x128 u_prefetch_ram (
      .clk   (clk_datapath),
      .ce    (pb_read | pb_wr_en),
      .we    (!pb_read),
      .addr  (pb_addr),
      .wdata (pb_wr_data[128*k +: 128]),
      .rdata (pb_rd_data[128*k +: 128])
    );
  end

  hsb_sram_256x34 u_header_ram (
    .clk   (clk_datapath),
    .ce    (hb_rd_en | hb_wr_en),
    .we    (!hb_rd_en),
    .addr  (hb_rd_en ? hb_rd_addr : hb_wr_addr),
    .wdata (hb_wr_data),
    .rdata (hb_rd_data)
  );

  for (genvar k = 0; k < 2; k++) begin : g_writeback
    hsb_sram_64x256 u_writeback_ram (
      .clk   (clk_datapath),
      .ce    (wb_ram_ce),
      .we    (wb_ram_we),
      .addr  (wb_ram_addr),
      .wdata (wb_ram_wdata[HALF_LINE_BITS*k +: HALF_LINE_BITS]),
      .rdata (wb_ram_rdata[HALF_LINE_BITS*k +: HALF_LINE_BITS])
    );
  end

  // unpacker
  logic [8:0]           pf_lines_written;
  logic [8:0]           up_lines_done;
  logic                 up_cmd_valid;
  logic                 up_cmd_ready;
  logic                 up_cmd_discard;
  logic                 st_valid;
  logic                 st_ready;
  logic [BEAT_BITS-1:0] st_llr;
  logic                 st_last;

  hsb_unpacker u_unpacker (
    .clk              (clk_datapath),
    .rst_n            (reset_n),
    .pb_rd_en         (pb_rd_en),
    .pb_rd_grant      (pb_rd_grant),
    .pb_rd_addr       (pb_rd_addr),
    .pb_rd_data       (pb_rd_data),
    .hb_rd_en         (hb_rd_en),
    .hb_rd_addr       (hb_rd_addr),
    .hb_rd_data       (hb_rd_data),
    .pf_lines_written (pf_lines_written),
    .up_lines_done    (up_lines_done),
    .up_cmd_valid     (up_cmd_valid),
    .up_cmd_ready     (up_cmd_ready),
    .up_cmd_discard   (up_cmd_discard),
    .st_valid         (st_valid),
    .st_ready         (st_ready),
    .st_llr           (st_llr),
    .st_last          (st_last)
  );

  // combine
  logic                 comb_in_valid;
  logic                 comb_in_ready;
  logic [BEAT_BITS-1:0] comb_in_stored;
  logic                 comb_out_valid;
  logic                 comb_out_ready;
  logic [BEAT_BITS-1:0] comb_out_sum;
  logic [14:0]          comb_out_meta;

  hsb_combiner #(
    .SLICES (COMBINE_SLICES)
  ) u_combiner (
    .clk       (clk_datapath),
    .rst_n     (reset_n),
    .in_valid  (comb_in_valid),
    .in_ready  (comb_in_ready),
    .in_new    (own_in_data[BEAT_BITS-1:0]),
    .in_stored (comb_in_stored),
    .in_meta   (own_in_data[SLOT_BITS-1:BEAT_BITS]),
    .out_valid (comb_out_valid),
    .out_ready (comb_out_ready),
    .out_sum   (comb_out_sum),
    .out_meta  (comb_out_meta)
  );

  assign own_out_data = {comb_out_meta, comb_out_sum};

  // compression
  logic                   scale_valid;
  logic                   scale_ready;
  logic [2:0]             scale_width_max;
  logic                   fields_valid;
  logic                   fields_ready;
  logic [95:0]            fields;
  logic [2:0]             fields_w;
  logic [2:0]             fields_e;
  logic                   fields_group_first;
  logic                   fields_block_last;
  logic                   line_valid;
  logic                   line_ready;
  logic [LINE_BITS-1:0]   line_data;
  logic [HEADER_BITS-1:0] line_header;
  logic                   line_last;

  hsb_scale_search u_scale_search (
    .clk             (clk_datapath),
    .rst_n           (reset_n),
    .in_valid        (scale_valid),
    .in_ready        (scale_ready),
    .in_llr          (comb_out_sum),
    .in_first        (comb_out_meta[0]),
    .in_last         (comb_out_meta[1]),
    .cfg_width_max   (scale_width_max),
    .out_valid       (fields_valid),
    .out_ready       (fields_ready),
    .out_fields      (fields),
    .out_w           (fields_w),
    .out_e           (fields_e),
    .out_group_first (fields_group_first),
    .out_block_last  (fields_block_last)
  );

  hsb_packer u_packer (
    .clk            (clk_datapath),
    .rst_n          (reset_n),
    .in_valid       (fields_valid),
    .in_ready       (fields_ready),
    .in_fields      (fields),
    .in_w           (fields_w),
    .in_e           (fields_e),
    .in_group_first (fields_group_first),
    .in_block_last  (fields_block_last),
    .line_valid     (line_valid),
    .line_ready     (line_ready),
    .line_data      (line_data),
    .line_header    (line_header),
    .line_last      (line_last)
  );

  // prefetcher
  logic                   pf_head_valid;
  logic [DESC_BITS-1:0]   pf_head_desc;
  logic                   pf_head_acquired;
  logic                   pf_head_has_lines;
  logic                   pf_head_reserved;
  logic [2:0]             pf_head_ptr;
  logic                   pf_take;
  logic                   pf_head_cancel;
  logic                   pf_direct_valid;
  logic                   pf_direct_ready;
  logic [DESC_BITS-1:0]   pf_direct_desc;
  logic                   pf_cancel_drain;
  logic                   pf_head_skip;
  logic                   pf_walk_done;
  logic [2:0]             pf_walk_done_ptr;
  logic                   pf_busy;
  logic                   pf_pm_valid;
  logic                   pf_pm_ready;
  logic [PM_OP_BITS-1:0]  pf_pm_op;
  logic [PM_REQ_BITS-1:0] pf_pm_data;
  logic                   pf_pm_rsp_valid;

  hsb_prefetcher u_prefetcher (
    .clk              (clk_datapath),
    .rst_n            (reset_n),
    .cfg_base         (base_q),
    .prep_valid       (prep_valid_q & !prep_drop),
    .prep_ready       (prep_take),
    .prep_desc        (prep_desc_q),
    .direct_valid     (pf_direct_valid),
    .direct_ready     (pf_direct_ready),
    .direct_desc      (pf_direct_desc),
    .cancel_valid     (cancel_valid_q),
    .cancel_desc      (cancel_desc_q),
    .head_valid       (pf_head_valid),
    .head_desc        (pf_head_desc),
    .head_acquired    (pf_head_acquired),
    .head_has_lines   (pf_head_has_lines),
    .head_reserved    (pf_head_reserved),
    .head_ptr         (pf_head_ptr),
    .take             (pf_take),
    .head_cancel      (pf_head_cancel),
    .cancel_drain     (pf_cancel_drain),
    .head_skip        (pf_head_skip),
    .walk_done        (pf_walk_done),
    .walk_done_ptr    (pf_walk_done_ptr),
    .busy             (pf_busy),
    .pm_valid         (pf_pm_valid),
    .pm_ready         (pf_pm_ready),
    .pm_op            (pf_pm_op),
    .pm_data          (pf_pm_data),
    .pm_rsp_valid     (pf_pm_rsp_valid),
    .pm_rsp_data      (rsp_data_q),
    .ar_valid         (ar_valid),
    .ar_ready         (ar_ready),
    .ar_addr          (ar_addr),
    .ar_len           (ar_len),
    .r_valid          (r_valid_q),
    .r_data           (r_data_q),
    .r_last           (r_last_q),
    .pb_rd_en         (pb_rd_en),
    .pb_rd_grant      (pb_rd_grant),
    .pb_wr_en         (pb_wr_en),
    .pb_wr_addr       (pb_wr_addr),
    .pb_wr_data       (pb_wr_data),
    .hb_busy          (hb_rd_en),
    .hb_wr_en         (hb_wr_en),
    .hb_wr_addr       (hb_wr_addr),
    .hb_wr_data       (hb_wr_data),
    .pf_lines_written (pf_lines_written),
    .up_lines_done    (up_lines_done),
    .up_cmd_valid     (up_cmd_valid),
    .up_cmd_ready     (up_cmd_ready),
    .up_cmd_discard   (up_cmd_discard)
  );

  // write-back
  logic                   wb_dec_valid;
  logic                   wb_dec_ready;
  logic                   wb_dec_store;
  logic                   wb_done_valid;
  logic                   wb_done_ready;
  logic                   wb_done_stored;
  logic [PAGE_BITS-1:0]   wb_done_head;
  logic [PAGE_BITS-1:0]   wb_done_tail;
  logic [4:0]             wb_done_tail_lines;
  logic [3:0]             wb_done_pages;
  logic                   wb_pm_valid;
  logic                   wb_pm_ready;
  logic [PM_OP_BITS-1:0]  wb_pm_op;
  logic [PM_REQ_BITS-1:0] wb_pm_data;
  logic                   wb_pm_rsp_valid;
  logic                   wb_busy;

  hsb_writeback u_writeback (
    .clk             (clk_datapath),
    .rst_n           (reset_n),
    .cfg_base        (base_q),
    .line_valid      (line_valid),
    .line_ready      (line_ready),
    .line_data       (line_data),
    .line_header     (line_header),
    .line_last       (line_last),
    .dec_valid       (wb_dec_valid),
    .dec_ready       (wb_dec_ready),
    .dec_store       (wb_dec_store),
    .done_valid      (wb_done_valid),
    .done_ready      (wb_done_ready),
    .done_stored     (wb_done_stored),
    .done_head       (wb_done_head),
    .done_tail       (wb_done_tail),
    .done_tail_lines (wb_done_tail_lines),
    .done_pages      (wb_done_pages),
    .pm_valid        (wb_pm_valid),
    .pm_ready        (wb_pm_ready),
    .pm_op           (wb_pm_op),
    .pm_data         (wb_pm_data),
    .pm_rsp_valid    (wb_pm_rsp_valid),
    .pm_rsp_data     (rsp_data_q),
    .w_valid         (w_valid),
    .w_ready         (w_ready),
    .w_addr          (w_addr),
    .w_data          (w_data),
    .w_last          (w_last),
    .b_valid         (b_valid_q),
    .ram_ce          (wb_ram_ce),
    .ram_we          (wb_ram_we),
    .ram_addr        (wb_ram_addr),
    .ram_wdata       (wb_ram_wdata),
    .ram_rdata       (wb_ram_rdata),
    .busy            (wb_busy)
  );

  // lane control
  logic block_done;
  logic unstored;
  logic idle;
  logic wake_datapath;
  logic wake_axi;
  logic wake_pm;

  assign wake_datapath = own_in_valid | prep_valid_q | rsp_valid_q | r_valid_q | b_valid_q
                         | (pf_lines_written != up_lines_done);
  assign wake_axi = ar_holding | w_holding | ar_load | w_load;
  assign wake_pm = request_holding | request_load;

  hsb_lane_control u_control (
    .clk                (clk_datapath),
    .rst_n              (reset_n),
    .cfg_enable         (enable_q),
    .cfg_width_max      (width_max_q),
    .in_valid           (own_in_valid),
    .in_ready           (control_in_ready),
    .in_data            (own_in_data),
    .comb_in_valid      (comb_in_valid),
    .comb_in_ready      (comb_in_ready),
    .comb_in_stored     (comb_in_stored),
    .st_valid           (st_valid),
    .st_ready           (st_ready),
    .st_llr             (st_llr),
    .st_last            (st_last),
    .comb_out_valid     (comb_out_valid),
    .comb_out_ready     (comb_out_ready),
    .comb_out_first     (comb_out_meta[0]),
    .comb_out_last      (comb_out_meta[1]),
    .east_valid         (east_valid),
    .east_ready         (own_out_ready),
    .scale_valid        (scale_valid),
    .scale_ready        (scale_ready),
    .scale_width_max    (scale_width_max),
    .pf_head_valid      (pf_head_valid),
    .pf_head_desc       (pf_head_desc),
    .pf_head_acquired   (pf_head_acquired),
    .pf_head_has_lines  (pf_head_has_lines),
    .pf_head_reserved   (pf_head_reserved),
    .pf_head_ptr        (pf_head_ptr),
    .pf_take            (pf_take),
    .pf_head_cancel     (pf_head_cancel),
    .pf_direct_valid    (pf_direct_valid),
    .pf_direct_ready    (pf_direct_ready),
    .pf_direct_desc     (pf_direct_desc),
    .pf_cancel_drain    (pf_cancel_drain),
    .pf_head_skip       (pf_head_skip),
    .pf_walk_done       (pf_walk_done),
    .pf_walk_done_ptr   (pf_walk_done_ptr),
    .prep_desc          (prep_desc_q),
    .prep_held          (prep_held),
    .wb_dec_valid       (wb_dec_valid),
    .wb_dec_ready       (wb_dec_ready),
    .wb_dec_store       (wb_dec_store),
    .wb_done_valid      (wb_done_valid),
    .wb_done_ready      (wb_done_ready),
    .wb_done_stored     (wb_done_stored),
    .wb_done_head       (wb_done_head),
    .wb_done_tail       (wb_done_tail),
    .wb_done_tail_lines (wb_done_tail_lines),
    .wb_done_pages      (wb_done_pages),
    .pf_pm_valid        (pf_pm_valid),
    .pf_pm_ready        (pf_pm_ready),
    .pf_pm_op           (pf_pm_op),
    .pf_pm_data         (pf_pm_data),
    .pf_pm_rsp_valid    (pf_pm_rsp_valid),
    .wb_pm_valid        (wb_pm_valid),
    .wb_pm_ready        (wb_pm_ready),
    .wb_pm_op           (wb_pm_op),
    .wb_pm_data         (wb_pm_data),
    .wb_pm_rsp_valid    (wb_pm_rsp_valid),
    .pm_valid           (request_valid),
    .pm_ready           (request_ready),
    .pm_op              (request_op),
    .pm_data            (request_data),
    .pm_rsp_valid       (rsp_valid_q),
    .pm_rsp_data        (rsp_data_q),
    .block_done         (block_done),
    .unstored           (unstored),
    .wake_datapath      (wake_datapath),
    .wake_axi           (wake_axi),
    .wake_pm            (wake_pm),
    .pf_busy            (pf_busy),
    .wb_busy            (wb_busy),
    .idle               (idle),
    .enable_datapath    (enable_datapath),
    .enable_axi         (enable_axi),
    .enable_pm          (enable_pm)
  );

  // status pulses, on the free-running clock
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_block_done <= 1'b0;
      stat_unstored <= 1'b0;
      stat_axi_error <= 1'b0;
      stat_idle <= 1'b0;
    end else begin
      stat_block_done <= block_done;
      stat_unstored <= unstored;
      stat_axi_error <= (r_valid_q & r_error_q) | (b_valid_q & b_error_q);
      stat_idle <= idle & !axi_ar_valid & !axi_w_valid & !pm_req_valid;
    end
  end

endmodule
