module hsb_page_manager (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic [3:0]   lane_req_valid,
  output logic [3:0]   lane_req_ready,
  input  logic [11:0]  lane_req_op,
  input  logic [191:0] lane_req_data,
  output logic [3:0]   lane_rsp_valid,
  output logic [135:0] lane_rsp_data,
  output logic [3:0]   lane_prep_valid,
  input  logic [3:0]   lane_prep_ready,
  output logic [47:0]  lane_prep_desc,
  output logic [3:0]   lane_cancel_valid,
  output logic [47:0]  lane_cancel_desc,

  input  logic         msg_valid,
  output logic         msg_credit,
  input  logic [31:0]  msg_data,

  output logic         stat_ready,
  output logic [12:0]  stat_free_pages,
  output logic [12:0]  stat_reserved_pages,
  output logic         stat_unknown_msg,
  output logic         stat_dup_ack
);

  logic         reset_n;

  logic         table_clk;
  logic         response_clk;
  logic         table_enable;
  logic         response_enable;

  logic [3:0]   request_take;
  logic [3:0]   request_pending;
  logic [11:0]  request_op;
  logic [191:0] request_data;
  logic [3:0]   grant;

  logic         message_valid;
  logic [3:0]   message_type;
  logic [1:0]   message_lane;
  logic [11:0]  message_desc;

  logic [3:0]   prep_pending;
  logic [3:0]   prep_check;
  logic [3:0]   prep_ready;
  logic [3:0]   prep_load;
  logic         ack_taken;

  logic         desc_init_done;
  logic         link_init_done;

  logic         unknown_msg;
  logic [3:0]   freed;
  logic [3:0]   credit_owed;
  logic [3:0]   credit_due;
  logic         offer_valid;
  logic [1:0]   offer_type;
  logic [11:0]  offer_desc;
  logic         offer_take;
  logic [11:0]  cmd_desc;
  logic         busy_insert;
  logic         busy_remove;
  logic         desc_busy;
  logic         desc_held;
  logic         busy_full;
  logic         feedback_active;

  logic         desc_op_valid;
  logic         desc_op_ready;
  logic [11:0]  desc_op_desc;
  logic         desc_op_write;
  logic         desc_op_nack;
  logic [31:0]  desc_op_value;
  logic         desc_op_result;
  logic         desc_result_valid;
  logic [31:0]  desc_result_value;
  logic         desc_active;

  logic         link_op_valid;
  logic         link_op_ready;
  logic [11:0]  link_op_page;
  logic         link_op_write;
  logic [15:0]  link_op_value;
  logic         link_op_result;
  logic         link_result_valid;
  logic [15:0]  link_result_value;
  logic         link_active;

  logic         pop;
  logic         append;
  logic [11:0]  append_head;
  logic [11:0]  append_tail;
  logic [3:0]   append_pages;
  logic         reserve;
  logic         give_back;
  logic [3:0]   give_back_pages;
  logic [11:0]  free_head;
  logic [11:0]  free_tail;
  logic         free_empty;
  logic         can_reserve;

  logic         rsp_fire;
  logic [1:0]   rsp_lane;
  logic [33:0]  rsp_data;
  logic         dup_ack;
  logic         engine_active;

  assign scan_out = '0;

  // reset, registered once more inside the partition
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // root clock gates
  // the request and message captures stay on the free clock, since a port's valid arrives too late
  // for a gate's enable
  assign response_enable = ~reset_n | rsp_fire | (|lane_rsp_valid) | (|prep_load) | (|prep_pending);
  assign table_enable = ~reset_n | ~stat_ready | (|request_pending) | message_valid | feedback_active |
                        engine_active | desc_active | link_active;

  hsb_clock_gate u_table_gate (
    .clk(clk),
    .enable(table_enable),
    .scan_en(scan_en),
    .gated_clk(table_clk)
  );

  hsb_clock_gate u_response_gate (
    .clk(clk),
    .enable(response_enable),
    .scan_en(scan_en),
    .gated_clk(response_clk)
  );

  // lane request ports
  assign request_take = lane_req_valid & lane_req_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_pending <= '0;
      lane_req_ready <= '0;
    end else begin
      request_pending <= (request_pending & ~grant) | request_take;
      lane_req_ready <= {4{stat_ready}} & ~((request_pending & ~grant) | request_take);
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_request
    always_ff @(posedge clk) begin
      if (request_take[l]) begin
        request_op[3*l +: 3] <= lane_req_op[3*l +: 3];
        request_data[48*l +: 48] <= lane_req_data[48*l +: 48];
      end
    end
  end

  // lane response and prepare ports
  always_ff @(posedge response_clk) begin
    if (!reset_n) begin
      lane_rsp_valid <= '0;
    end else begin
      lane_rsp_valid <= rsp_fire ? (4'd1 << rsp_lane) : 4'd0;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_response
    logic prep_done;
    logic prep_pending_next;

    always_ff @(posedge response_clk) begin
      if (rsp_fire & (rsp_lane == 2'(l))) begin
        lane_rsp_data[34*l +: 34] <= rsp_data;
      end
      if (prep_load[l]) begin
        lane_prep_desc[12*l +: 12] <= offer_desc;
      end
      prep_ready[l] <= lane_prep_ready[l];
    end

    // valid is raised for single cycles and the ready sampled with it is checked before the next offer; a
    // cancel for the waiting descriptor drops it, and the lane catches one offered with the cancel
    logic prep_cancel;

    assign prep_done = prep_check[l] & prep_ready[l];
    assign prep_cancel = lane_cancel_valid[l] & (lane_cancel_desc[12*l +: 12] == lane_prep_desc[12*l +: 12]);
    assign prep_pending_next = prep_load[l] | (prep_pending[l] & ~prep_done & ~prep_cancel);

    always_ff @(posedge response_clk) begin
      if (!reset_n) begin
        prep_pending[l] <= 1'b0;
        lane_prep_valid[l] <= 1'b0;
        prep_check[l] <= 1'b0;
      end else begin
        prep_pending[l] <= prep_pending_next;
        lane_prep_valid[l] <= prep_pending_next & ~lane_prep_valid[l];
        prep_check[l] <= lane_prep_valid[l];
      end
    end
  end

  // message port, never stalled: the feedback port sends only against a credit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      message_valid <= 1'b0;
    end else begin
      message_valid <= msg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (msg_valid) begin
      message_type <= msg_data[31:28];
      message_lane <= msg_data[25:24];
      message_desc <= msg_data[11:0];
    end
  end

  // every ACK taken into the queue, served or held, cancels its descriptor in every lane
  assign ack_taken = message_valid & (message_type == hsb_pkg::MSG_ACK);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_cancel_valid <= '0;
    end else begin
      lane_cancel_valid <= {4{ack_taken}};
    end
  end

  always_ff @(posedge table_clk) begin
    if (ack_taken) begin
      lane_cancel_desc <= {4{message_desc}};
    end
  end

  // credits owed to the feedback port, returned one a cycle
  assign credit_due = credit_owed + freed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      msg_credit <= 1'b0;
      credit_owed <= '0;
      stat_unknown_msg <= 1'b0;
      stat_dup_ack <= 1'b0;
    end else begin
      msg_credit <= credit_due != 4'd0;
      credit_owed <= credit_due - 4'(credit_due != 4'd0);
      stat_unknown_msg <= unknown_msg;
      stat_dup_ack <= dup_ack;
    end
  end

  // tables ready
  always_ff @(posedge table_clk) begin
    if (!reset_n) begin
      stat_ready <= 1'b0;
    end else begin
      stat_ready <= desc_init_done & link_init_done;
    end
  end

  hsb_feedback u_feedback (
    .clk(table_clk),
    .rst_n(reset_n),
    .msg_valid(message_valid),
    .msg_type(message_type),
    .msg_lane(message_lane),
    .msg_desc(message_desc),
    .unknown_msg(unknown_msg),
    .freed(freed),
    .offer_valid(offer_valid),
    .offer_type(offer_type),
    .offer_desc(offer_desc),
    .offer_take(offer_take),
    .prep_full(prep_pending),
    .prep_load(prep_load),
    .cmd_desc(cmd_desc),
    .busy_insert(busy_insert),
    .busy_remove(busy_remove),
    .desc_busy(desc_busy),
    .desc_held(desc_held),
    .busy_full(busy_full),
    .active(feedback_active)
  );

  hsb_pm_arbiter u_arbiter (
    .clk(table_clk),
    .rst_n(reset_n),
    .lane_pending(request_pending),
    .lane_op(request_op),
    .lane_data(request_data),
    .grant(grant),
    .offer_valid(offer_valid),
    .offer_type(offer_type),
    .offer_desc(offer_desc),
    .offer_take(offer_take),
    .cmd_desc(cmd_desc),
    .busy_insert(busy_insert),
    .busy_remove(busy_remove),
    .desc_busy(desc_busy),
    .desc_held(desc_held),
    .busy_full(busy_full),
    .desc_op_valid(desc_op_valid),
    .desc_op_ready(desc_op_ready),
    .desc_op_desc(desc_op_desc),
    .desc_op_write(desc_op_write),
    .desc_op_nack(desc_op_nack),
    .desc_op_value(desc_op_value),
    .desc_op_result(desc_op_result),
    .desc_result_valid(desc_result_valid),
    .desc_result_value(desc_result_value),
    .link_op_valid(link_op_valid),
    .link_op_ready(link_op_ready),
    .link_op_page(link_op_page),
    .link_op_write(link_op_write),
    .link_op_value(link_op_value),
    .link_op_result(link_op_result),
    .link_result_valid(link_result_valid),
    .link_result_value(link_result_value),
    .pop(pop),
    .append(append),
    .append_head(append_head),
    .append_tail(append_tail),
    .append_pages(append_pages),
    .reserve(reserve),
    .give_back(give_back),
    .give_back_pages(give_back_pages),
    .free_head(free_head),
    .free_tail(free_tail),
    .free_empty(free_empty),
    .can_reserve(can_reserve),
    .rsp_fire(rsp_fire),
    .rsp_lane(rsp_lane),
    .rsp_data(rsp_data),
    .dup_ack(dup_ack),
    .active(engine_active)
  );

  hsb_descriptor_table u_descriptor_table (
    .clk(table_clk),
    .rst_n(reset_n),
    .init_done(desc_init_done),
    .op_valid(desc_op_valid),
    .op_ready(desc_op_ready),
    .op_desc(desc_op_desc),
    .op_write(desc_op_write),
    .op_nack(desc_op_nack),
    .op_value(desc_op_value),
    .op_result(desc_op_result),
    .result_valid(desc_result_valid),
    .result_value(desc_result_value),
    .active(desc_active)
  );

  hsb_link_table u_link_table (
    .clk(table_clk),
    .rst_n(reset_n),
    .init_done(link_init_done),
    .op_valid(link_op_valid),
    .op_ready(link_op_ready),
    .op_page(link_op_page),
    .op_write(link_op_write),
    .op_value(link_op_value),
    .op_result(link_op_result),
    .result_valid(link_result_valid),
    .result_value(link_result_value),
    .active(link_active)
  );

  hsb_free_list u_free_list (
    .clk(table_clk),
    .rst_n(reset_n),
    .pop(pop),
    .pop_next(link_result_value[11:0]),
    .append(append),
    .append_head(append_head),
    .append_tail(append_tail),
    .append_pages(append_pages),
    .reserve(reserve),
    .give_back(give_back),
    .give_back_pages(give_back_pages),
    .head(free_head),
    .tail(free_tail),
    .empty(free_empty),
    .can_reserve(can_reserve),
    .free_pages(stat_free_pages),
    .reserved_pages(stat_reserved_pages)
  );

endmodule
