module hsb_feedback_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,

  // mac messages
  input  logic        feedback_valid,
  output logic        feedback_ready,
  input  logic [31:0] feedback_msg,

  // page manager
  output logic        msg_valid,
  input  logic        msg_credit,
  output logic [31:0] msg_data
);

  localparam int CREDITS = 8;

  logic       rst_n_q;
  logic       gated_clk;
  logic       clock_enable;
  logic       ready_q;
  logic       open_q;
  logic       take;
  logic [3:0] credits;
  logic [3:0] credits_next;
  logic       credit_left;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign clock_enable = !rst_n_q | (ready_q != core_ready) | feedback_valid | msg_valid | msg_credit;

  hsb_clock_gate u_gate (
    .clk(clk),
    .enable(clock_enable),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // one credit for each entry of the page manager's message queue, so that the page manager never
  // stalls a message and an ACK taken here reaches its queue two edges later
  assign take = feedback_valid & open_q;
  assign credits_next = credits - 4'(take) + 4'(msg_credit);

  // credits_next != 0 without the adder, so that feedback_valid meets few gates on its way to feedback_ready,
  // since the hop from the pins has little slack
  assign credit_left = (credits > 4'd1) | msg_credit | ((credits == 4'd1) & !take);

  // no message is taken before the tables are initialised; open_q is the internal copy of feedback_ready,
  // which drives nothing but the port
  always_ff @(posedge gated_clk) begin
    if (!rst_n_q) begin
      ready_q <= 1'b0;
      credits <= 4'(CREDITS);
      open_q <= 1'b0;
      feedback_ready <= 1'b0;
      msg_valid <= 1'b0;
    end else begin
      ready_q <= core_ready;
      credits <= credits_next;
      open_q <= core_ready & credit_left;
      feedback_ready <= core_ready & credit_left;
      msg_valid <= take;
    end
  end

  // the data register loads on the ready alone, so feedback_valid reaches only the state registers
  always_ff @(posedge gated_clk) begin
    if (open_q) begin
      msg_data <= feedback_msg;
    end
  end

endmodule
