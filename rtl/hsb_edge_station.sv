// A register for valid and data at the die edge, on the free clock. Ready passes straight through, so a
// beat is taken only when the far side takes one too and the register never holds more than one.
module hsb_edge_station #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             out_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic             accept;

  assign accept = in_valid & out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_ready || !out_valid_q) begin
      out_valid_q <= accept;
    end
  end

  // the data register loads only with a beat, so that synthesis gates it shut while the port is idle
  always_ff @(posedge clk) begin
    if (accept) begin
      out_data_q <= in_data;
    end
  end

  assign in_ready = out_ready;
  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule
