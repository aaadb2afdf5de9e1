// the sequencer and the feedback queue of hsb_page_manager, connected as there; the tables, free list and
// captures around them are left out, so their signals are free inputs here
module pm_engine (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         msg_valid,
  input  logic [3:0]   msg_type,
  input  logic [1:0]   msg_lane,
  input  logic [11:0]  msg_desc,
  output logic         unknown_msg,
  output logic [3:0]   freed,
  output logic         offer_valid,
  output logic [1:0]   offer_type,
  output logic [11:0]  offer_desc,
  input  logic [3:0]   prep_full,
  output logic [3:0]   prep_load,
  output logic         desc_busy,
  output logic         desc_held,
  output logic         busy_full,
  output logic         feedback_active,

  input  logic [3:0]   lane_pending,
  input  logic [11:0]  lane_op,
  input  logic [191:0] lane_data,
  output logic [3:0]   grant,
  output logic         offer_take,
  output logic [11:0]  cmd_desc,
  output logic         busy_insert,
  output logic         busy_remove,
  output logic         desc_op_valid,
  input  logic         desc_op_ready,
  output logic [11:0]  desc_op_desc,
  output logic         desc_op_write,
  output logic         desc_op_nack,
  output logic [31:0]  desc_op_value,
  output logic         desc_op_result,
  input  logic         desc_result_valid,
  input  logic [31:0]  desc_result_value,
  output logic         link_op_valid,
  input  logic         link_op_ready,
  output logic [11:0]  link_op_page,
  output logic         link_op_write,
  output logic [15:0]  link_op_value,
  output logic         link_op_result,
  input  logic         link_result_valid,
  input  logic [15:0]  link_result_value,
  output logic         pop,
  output logic         append,
  output logic [11:0]  append_head,
  output logic [11:0]  append_tail,
  output logic [3:0]   append_pages,
  output logic         reserve,
  output logic         give_back,
  output logic [3:0]   give_back_pages,
  input  logic [11:0]  free_head,
  input  logic [11:0]  free_tail,
  input  logic         free_empty,
  input  logic         can_reserve,
  output logic         rsp_fire,
  output logic [1:0]   rsp_lane,
  output logic [33:0]  rsp_data,
  output logic         dup_ack,
  output logic         engine_active
);

  hsb_feedback u_feedback (
    .active(feedback_active),
    .*
  );

  hsb_pm_arbiter u_arbiter (
    .active(engine_active),
    .*
  );

endmodule
