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
  input  logic        msg_ready,
  output logic [31:0] msg_data
);

  logic rst_n_q;
  logic gated_clk;
  logic clock_enable;
  logic ready_q;
  logic station_holding;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign clock_enable = !rst_n_q | (ready_q != core_ready) | feedback_valid | station_holding;

  hsb_clock_gate u_gate (
    .clk(clk),
    .enable(clock_enable),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // no message is taken before the tables are initialised
  always_ff @(posedge gated_clk) begin
    if (!rst_n_q) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= core_ready;
    end
  end

  // the station is held in reset until the tables are ready, so that feedback_ready comes straight
  // from the station's ready register
  hsb_bus_station #(
    .WIDTH(32)
  ) u_station (
    .clk(gated_clk),
    .rst_n(rst_n_q & ready_q),
    .in_valid(feedback_valid),
    .in_ready(feedback_ready),
    .in_data(feedback_msg),
    .out_valid(msg_valid),
    .out_ready(msg_ready),
    .out_data(msg_data),
    .holding(station_holding)
  );

endmodule
