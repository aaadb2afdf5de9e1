// The decoder edge takes a full station, so that decoder_ready stops at its own registers and does not reach
// the lane's slot stations. Its clock runs only while a beat comes in or the station holds one.
module hsb_decoder_station #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic rst_n_q;
  logic gated_clk;
  logic holding;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  hsb_clock_gate u_gate (
    .clk(clk),
    .enable(!rst_n_q | in_valid | holding),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  hsb_bus_station #(
    .WIDTH(WIDTH)
  ) u_station (
    .clk(gated_clk),
    .rst_n(rst_n_q),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .holding(holding)
  );

endmodule
