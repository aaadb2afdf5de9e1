// A register for valid and data at the decoder edge. Ready passes straight through, and the data register loads
// whenever the decoder is ready, one gate from the port. Its clock runs only while a beat comes in or the
// register holds one.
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

  localparam int GROUPS = (WIDTH + 31) / 32;

  logic rst_n_q;
  logic enable;
  logic gated_clk;
  logic out_valid_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign enable = !rst_n_q | in_valid | out_valid_q;

  hsb_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n_q) begin
      out_valid_q <= 1'b0;
    end else if (out_ready || !out_valid_q) begin
      out_valid_q <= in_valid & out_ready;
    end
  end

  // one gate for every 32 data registers keeps each gated branch of the clock tree shallow; without a valid
  // beat the registers take data that nothing reads
  for (genvar group = 0; group < GROUPS; group++) begin : gen_data
    localparam int LOW = 32 * group;
    localparam int BITS = (WIDTH - LOW < 32) ? WIDTH - LOW : 32;

    logic            data_clk;
    logic [BITS-1:0] out_data_q;

    hsb_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .scan_en(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (out_ready) begin
        out_data_q <= in_data[LOW +: BITS];
      end
    end

    assign out_data[LOW +: BITS] = out_data_q;
  end

  assign in_ready = out_ready;
  assign out_valid = out_valid_q;

endmodule
