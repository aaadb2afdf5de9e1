// the lane's control and write-back, connected as in hsb_lane, where the signals between them go nowhere
// else; the rest of the lane is left out, so its signals are free inputs here
module lane_requests
  import hsb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      cfg_enable,
  input  logic [2:0]                cfg_width_max,
  input  logic [BASE_BITS-1:0]      cfg_base,

  input  logic                      in_valid,
  output logic                      in_ready,
  input  logic [SLOT_BITS-1:0]      in_data,
  output logic                      comb_in_valid,
  input  logic                      comb_in_ready,
  output logic [BEAT_BITS-1:0]      comb_in_stored,
  input  logic                      st_valid,
  output logic                      st_ready,
  input  logic [BEAT_BITS-1:0]      st_llr,
  input  logic                      st_last,
  input  logic                      comb_out_valid,
  output logic                      comb_out_ready,
  input  logic                      comb_out_first,
  input  logic                      comb_out_last,
  output logic                      east_valid,
  input  logic                      east_ready,
  output logic                      scale_valid,
  input  logic                      scale_ready,
  output logic [2:0]                scale_width_max,

  input  logic                      pf_head_valid,
  input  logic [DESC_BITS-1:0]      pf_head_desc,
  input  logic                      pf_head_acquired,
  input  logic                      pf_head_has_lines,
  input  logic                      pf_head_reserved,
  input  logic [2:0]                pf_head_ptr,
  output logic                      pf_take,
  output logic                      pf_take_discard,
  output logic                      pf_direct_valid,
  input  logic                      pf_direct_ready,
  output logic [DESC_BITS-1:0]      pf_direct_desc,
  input  logic                      pf_cancel_drain,
  input  logic                      pf_head_skip,
  input  logic                      pf_walk_done,
  input  logic [2:0]                pf_walk_done_ptr,
  input  logic [DESC_BITS-1:0]      prep_desc,
  output logic                      prep_held,
  input  logic                      pf_pm_valid,
  output logic                      pf_pm_ready,
  input  logic [PM_OP_BITS-1:0]     pf_pm_op,
  input  logic [PM_REQ_BITS-1:0]    pf_pm_data,
  output logic                      pf_pm_rsp_valid,

  input  logic                      line_valid,
  output logic                      line_ready,
  input  logic [LINE_BITS-1:0]      line_data,
  input  logic [HEADER_BITS-1:0]    line_header,
  input  logic                      line_last,
  output logic                      w_valid,
  input  logic                      w_ready,
  output logic [ADDR_BITS-1:0]      w_addr,
  output logic [HALF_LINE_BITS-1:0] w_data,
  output logic                      w_last,
  input  logic                      b_valid,
  output logic                      ram_ce,
  output logic                      ram_we,
  output logic [5:0]                ram_addr,
  output logic [LINE_BITS-1:0]      ram_wdata,
  input  logic [LINE_BITS-1:0]      ram_rdata,

  output logic                      pm_valid,
  input  logic                      pm_ready,
  output logic [PM_OP_BITS-1:0]     pm_op,
  output logic [PM_REQ_BITS-1:0]    pm_data,
  input  logic                      pm_rsp_valid,
  input  logic [PM_RSP_BITS-1:0]    pm_rsp_data,

  output logic                      block_done,
  output logic                      unstored,
  input  logic                      wake_datapath,
  input  logic                      wake_axi,
  input  logic                      wake_pm,
  input  logic                      pf_busy,
  output logic                      idle,
  output logic                      enable_datapath,
  output logic                      enable_axi,
  output logic                      enable_pm
);

  logic                         wb_dec_valid;
  logic                         wb_dec_ready;
  logic                         wb_dec_store;
  logic                         wb_done_valid;
  logic                         wb_done_ready;
  logic                         wb_done_stored;
  logic [PAGE_BITS-1:0]         wb_done_head;
  logic [PAGE_BITS-1:0]         wb_done_tail;
  logic [4:0]                   wb_done_tail_lines;
  logic [3:0]                   wb_done_pages;
  logic                         wb_pm_valid;
  logic                         wb_pm_ready;
  logic [PM_OP_BITS-1:0]        wb_pm_op;
  logic [PM_REQ_BITS-1:0]       wb_pm_data;
  logic                         wb_pm_rsp_valid;
  logic                         wb_busy;

  hsb_writeback u_writeback (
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
    .busy            (wb_busy),
    .*
  );

  hsb_lane_control u_control (.*);

endmodule
