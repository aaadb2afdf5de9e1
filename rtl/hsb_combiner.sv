module hsb_combiner import hsb_pkg::*; #(
  parameter int SLICES = COMBINE_SLICES
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [BEAT_BITS-1:0] in_new,
  input  logic [BEAT_BITS-1:0] in_stored,
  input  logic [14:0]          in_meta,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [BEAT_BITS-1:0] out_sum,
  output logic [14:0]          out_meta
);

  localparam int QUAD_LLRS = 4;
  localparam int QUAD_BITS = QUAD_LLRS * LLR_BITS;
  localparam int QUADS = BEAT_LLRS / QUAD_LLRS;
  localparam int PASSES = (QUADS + SLICES - 1) / SLICES;
  localparam int PASS_BITS = PASSES > 1 ? $clog2(PASSES) : 1;

  function automatic logic [LLR_BITS-1:0] saturating_add(
    input logic [LLR_BITS-1:0] first,
    input logic [LLR_BITS-1:0] second
  );
    logic [LLR_BITS:0] sum;
    sum = {first[LLR_BITS-1], first} + {second[LLR_BITS-1], second};
    if (sum[LLR_BITS] == sum[LLR_BITS-1])
      saturating_add = sum[LLR_BITS-1:0];
    else if (sum[LLR_BITS])
      saturating_add = {1'b1, {(LLR_BITS - 1){1'b0}}};
    else
      saturating_add = {1'b0, {(LLR_BITS - 1){1'b1}}};
  endfunction

  logic [PASS_BITS-1:0] pass;
  logic                 last_pass;
  logic                 step;
  logic [QUAD_BITS-1:0] slice_sum [SLICES];

  assign step = in_valid && (!out_valid || out_ready);
  assign in_ready = last_pass && (!out_valid || out_ready);

  // pass counter
  // lane control can withdraw a beat between its passes and offer it again with other stored LLRs, so a
  // withdrawn beat starts again at the first pass
  if (PASSES > 1) begin : g_passes
    assign last_pass = pass == PASS_BITS'(PASSES - 1);

    always_ff @(posedge clk) begin
      if (!rst_n || !in_valid)
        pass <= '0;
      else if (step)
        pass <= last_pass ? '0 : pass + 1'b1;
    end
  end else begin : g_single_pass
    assign last_pass = 1'b1;
    assign pass = '0;
  end

  // slices
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int USES = (QUADS - s + SLICES - 1) / SLICES;

    logic [QUAD_BITS-1:0] new_choice [USES];
    logic [QUAD_BITS-1:0] stored_choice [USES];
    logic [QUAD_BITS-1:0] new_quad;
    logic [QUAD_BITS-1:0] stored_quad;

    for (genvar p = 0; p < USES; p++) begin : g_use
      assign new_choice[p] = in_new[QUAD_BITS * (p * SLICES + s) +: QUAD_BITS];
      assign stored_choice[p] = in_stored[QUAD_BITS * (p * SLICES + s) +: QUAD_BITS];
    end

    if (USES > 1) begin : g_select
      assign new_quad = new_choice[pass];
      assign stored_quad = stored_choice[pass];
    end else begin : g_fixed
      assign new_quad = new_choice[0];
      assign stored_quad = stored_choice[0];
    end

    always_comb begin
      for (int i = 0; i < QUAD_LLRS; i++) begin
        slice_sum[s][LLR_BITS * i +: LLR_BITS] = saturating_add(new_quad[LLR_BITS * i +: LLR_BITS],
                                                                stored_quad[LLR_BITS * i +: LLR_BITS]);
      end
    end
  end

  // sum register
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (step && last_pass)
      out_valid <= 1'b1;
    else if (out_ready)
      out_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUADS; q++) begin
      if (step && pass == PASS_BITS'(q / SLICES))
        out_sum[QUAD_BITS * q +: QUAD_BITS] <= slice_sum[q % SLICES];
    end
    if (step && last_pass)
      out_meta <= in_meta;
  end

endmodule
