module hsb_scale_search import hsb_pkg::*; (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [BEAT_BITS-1:0] in_llr,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [2:0]           cfg_width_max,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [95:0]          out_fields,
  output logic [2:0]           out_w,
  output logic [2:0]           out_e,
  output logic                 out_group_first,
  output logic                 out_block_last
);

  localparam int FIELD_BITS = 6;
  localparam int MAGNITUDE_BITS = LLR_BITS - 1;

  // beat magnitude
  logic [MAGNITUDE_BITS-1:0] beat_magnitude;

  always_comb begin
    beat_magnitude = '0;
    for (int i = 0; i < BEAT_LLRS; i++) begin
      beat_magnitude = beat_magnitude
                     | (in_llr[LLR_BITS * i +: MAGNITUDE_BITS] ^ {MAGNITUDE_BITS{in_llr[LLR_BITS * i + MAGNITUDE_BITS]}});
    end
  end

  // width limit of the block
  logic [2:0] limit_now;
  logic [2:0] block_limit;

  always_comb begin
    if (cfg_width_max < 3'd3)
      limit_now = 3'd3;
    else if (cfg_width_max == 3'd7)
      limit_now = 3'd6;
    else
      limit_now = cfg_width_max;
  end

  // pairing
  logic                      accept;
  logic                      to_pair;
  logic                      to_group;
  logic                      pair_valid;
  logic [BEAT_BITS-1:0]      pair_llr;
  logic [MAGNITUDE_BITS-1:0] pair_magnitude;

  logic                      group_valid;
  logic                      group_move;
  logic [BEAT_BITS-1:0]      group_even;
  logic [BEAT_BITS-1:0]      group_odd;
  logic [MAGNITUDE_BITS-1:0] group_magnitude;
  logic [2:0]                group_limit;
  logic                      group_last;

  assign in_ready = !(pair_valid && group_valid);
  assign accept = in_valid && in_ready;
  assign to_pair = accept && (in_first || !pair_valid);
  assign to_group = accept && !in_first && pair_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      block_limit <= 3'd6;
    end else begin
      if (to_pair)
        pair_valid <= 1'b1;
      else if (to_group)
        pair_valid <= 1'b0;
      if (accept && in_first)
        block_limit <= limit_now;
    end
  end

  always_ff @(posedge clk) begin
    if (to_pair) begin
      pair_llr <= in_llr;
      pair_magnitude <= beat_magnitude;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      group_valid <= 1'b0;
    else if (to_group)
      group_valid <= 1'b1;
    else if (group_move)
      group_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (to_group) begin
      group_even <= pair_llr;
      group_odd <= in_llr;
      group_magnitude <= pair_magnitude | beat_magnitude;
      group_limit <= block_limit;
      group_last <= in_last;
    end
  end

  // width and exponent
  logic [3:0] group_bits;
  logic [2:0] group_width;
  logic [2:0] group_exponent;

  always_comb begin
    group_bits = 4'd1;
    for (int b = 0; b < MAGNITUDE_BITS; b++) begin
      if (group_magnitude[b])
        group_bits = 4'(b + 2);
    end
    if (group_bits <= 4'd3)
      group_width = 3'd3;
    else if (group_bits <= {1'b0, group_limit})
      group_width = group_bits[2:0];
    else
      group_width = group_limit;
    if (group_bits > {1'b0, group_width})
      group_exponent = 3'(group_bits - {1'b0, group_width});
    else
      group_exponent = 3'd0;
  end

  // hold stage
  logic                 out_free;
  logic                 hold_valid;
  logic                 hold_odd_next;
  logic                 hold_emit;
  logic                 hold_free;
  logic [BEAT_BITS-1:0] hold_even;
  logic [BEAT_BITS-1:0] hold_odd;
  logic [2:0]           hold_width;
  logic [2:0]           hold_exponent;
  logic                 hold_last;

  assign out_free = !out_valid || out_ready;
  assign hold_emit = hold_valid && out_free;
  assign hold_free = !hold_valid || (hold_emit && hold_odd_next);
  assign group_move = group_valid && hold_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_odd_next <= 1'b0;
    end else if (group_move) begin
      hold_valid <= 1'b1;
      hold_odd_next <= 1'b0;
    end else if (hold_emit) begin
      hold_valid <= !hold_odd_next;
      hold_odd_next <= !hold_odd_next;
    end
  end

  always_ff @(posedge clk) begin
    if (group_move) begin
      hold_even <= group_even;
      hold_odd <= group_odd;
      hold_width <= group_width;
      hold_exponent <= group_exponent;
      hold_last <= group_last;
    end
  end

  // fields
  logic [BEAT_BITS-1:0]         emit_llr;
  logic [FIELD_BITS-1:0]        width_mask;
  logic [BEAT_LLRS*FIELD_BITS-1:0] emit_fields;
  logic signed [LLR_BITS-1:0]   shifted [BEAT_LLRS];

  assign emit_llr = hold_odd_next ? hold_odd : hold_even;

  always_comb begin
    case (hold_width)
      3'd3: width_mask = 6'b000111;
      3'd4: width_mask = 6'b001111;
      3'd5: width_mask = 6'b011111;
      default: width_mask = 6'b111111;
    endcase
    for (int i = 0; i < BEAT_LLRS; i++) begin
      shifted[i] = $signed(emit_llr[LLR_BITS * i +: LLR_BITS]) >>> hold_exponent;
      emit_fields[FIELD_BITS * i +: FIELD_BITS] = shifted[i][FIELD_BITS-1:0] & width_mask;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_group_first <= 1'b0;
      out_block_last <= 1'b0;
    end else if (hold_emit) begin
      out_valid <= 1'b1;
      out_group_first <= !hold_odd_next;
      out_block_last <= hold_odd_next && hold_last;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_emit) begin
      out_fields <= emit_fields;
      out_w <= hold_width;
      out_e <= hold_exponent;
    end
  end

endmodule
