// A registered hop with a skid entry at the die edge, on the free clock. Its ready also follows the far
// side's ready a cycle late, so a port that is held off by the lanes sees its ready low as before; the
// skid entry takes the beat that the late ready lets in.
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
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             in_ready_q;
  logic             accept;
  logic             out_free;
  logic             skid_valid_next;

  assign accept = in_valid & in_ready_q;
  assign out_free = !out_valid_q | out_ready;

  always_comb begin
    skid_valid_next = skid_valid_q;
    if (out_free) begin
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid_q <= skid_valid_q | accept;
      end
      skid_valid_q <= skid_valid_next;
      in_ready_q <= !skid_valid_next & out_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && (skid_valid_q || accept)) begin
      out_data_q <= skid_valid_q ? skid_data_q : in_data;
    end
    if (accept && !out_free) begin
      skid_data_q <= in_data;
    end
  end

  assign in_ready = in_ready_q;
  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule
