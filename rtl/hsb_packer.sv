module hsb_packer import hsb_pkg::*; (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [95:0]            in_fields,
  input  logic [2:0]             in_w,
  input  logic [2:0]             in_e,
  input  logic                   in_group_first,
  input  logic                   in_block_last,

  output logic                   line_valid,
  input  logic                   line_ready,
  output logic [LINE_BITS-1:0]   line_data,
  output logic [HEADER_BITS-1:0] line_header,
  output logic                   line_last
);

  localparam int FIELD_BITS = 6;
  localparam int UNIT_BITS = 16;
  localparam int LINE_UNITS = LINE_BITS / UNIT_BITS;
  localparam int CHUNK_BITS = BEAT_LLRS * FIELD_BITS;
  localparam int CHUNK_UNITS = CHUNK_BITS / UNIT_BITS;
  localparam int SPILL_UNITS = CHUNK_UNITS - 1;
  localparam int PLACED_BITS = (LINE_UNITS + SPILL_UNITS) * UNIT_BITS;
  localparam int SLOTS = 6;
  localparam int ENTRY_BITS = 5;

  // compaction
  logic [1:0]            in_code;
  logic [CHUNK_BITS-1:0] chunk_choice [4];
  logic [CHUNK_BITS-1:0] in_chunk;

  assign in_code = 2'(in_w - 3'd3);

  always_comb begin
    for (int code = 0; code < 4; code++) begin
      chunk_choice[code] = '0;
      for (int i = 0; i < BEAT_LLRS; i++) begin
        for (int j = 0; j < code + 3; j++)
          chunk_choice[code][(code + 3) * i + j] = in_fields[FIELD_BITS * i + j];
      end
    end
  end

  assign in_chunk = chunk_choice[in_code];

  // input queue
  logic                  take;
  logic                  push;
  logic [1:0]            entry_valid;
  logic [CHUNK_BITS-1:0] entry_chunk [2];
  logic [1:0]            entry_code [2];
  logic [2:0]            entry_exponent [2];
  logic [1:0]            entry_first;
  logic [1:0]            entry_last;
  logic                  load_head;

  assign in_ready = !entry_valid[1];
  assign push = in_valid && in_ready;
  assign load_head = take || !entry_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      if (load_head)
        entry_valid[0] <= entry_valid[1] || push;
      if (load_head)
        entry_valid[1] <= 1'b0;
      else if (push)
        entry_valid[1] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_head && entry_valid[1]) begin
      entry_chunk[0] <= entry_chunk[1];
      entry_code[0] <= entry_code[1];
      entry_exponent[0] <= entry_exponent[1];
      entry_first[0] <= entry_first[1];
      entry_last[0] <= entry_last[1];
    end else if (load_head) begin
      entry_chunk[0] <= in_chunk;
      entry_code[0] <= in_code;
      entry_exponent[0] <= in_e;
      entry_first[0] <= in_group_first;
      entry_last[0] <= in_block_last;
    end
    if (!load_head && push) begin
      entry_chunk[1] <= in_chunk;
      entry_code[1] <= in_code;
      entry_exponent[1] <= in_e;
      entry_first[1] <= in_group_first;
      entry_last[1] <= in_block_last;
    end
  end

  // placement, with the line register kept zero from the fill point up
  logic [4:0]             fill;
  logic [LINE_BITS-1:0]   line_held;
  logic                   line_empty;
  logic [5:0]             beat_end;
  logic                   line_full;
  logic                   beat_straddle;
  logic                   beat_emit;
  logic                   tail_pending;
  logic                   tail_go;
  logic                   out_free;
  logic [PLACED_BITS-1:0] placed;
  logic [LINE_BITS-1:0]   merged;

  assign beat_end = {1'b0, fill} + 6'(entry_code[0]) + 6'd3;
  assign line_full = beat_end[5];
  assign beat_straddle = beat_end[5] && beat_end[4:0] != 5'd0;
  assign beat_emit = line_full || entry_last[0];
  assign out_free = !line_valid || line_ready;
  assign tail_go = tail_pending && out_free;

  // the tail of a block leaves while the next block's first beat starts a new line
  assign take = entry_valid[0] && (tail_pending ? tail_go && !beat_emit : !beat_emit || out_free);

  assign placed = PLACED_BITS'(entry_chunk[0]) << {fill, 4'b0000};
  assign merged = ((line_empty || tail_pending) ? '0 : line_held) | placed[LINE_BITS-1:0];

  always_ff @(posedge clk) begin
    if (take && beat_emit)
      line_held <= LINE_BITS'(placed[PLACED_BITS-1:LINE_BITS]);
    else if (take)
      line_held <= merged;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      line_empty <= 1'b1;
      tail_pending <= 1'b0;
    end else begin
      if (take)
        fill <= entry_last[0] ? 5'd0 : beat_end[4:0];
      if (take)
        line_empty <= 1'b0;
      else if (tail_go)
        line_empty <= 1'b1;
      if (take)
        tail_pending <= entry_last[0] && beat_straddle;
      else if (tail_go)
        tail_pending <= 1'b0;
    end
  end

  // header slots
  logic [2:0]                 group_count;
  logic [SLOTS*ENTRY_BITS-1:0] slots;
  logic [2:0]                 count_next;
  logic [SLOTS*ENTRY_BITS-1:0] slots_next;

  always_comb begin
    count_next = group_count + 3'(entry_first[0]);
    slots_next = slots;
    for (int k = 0; k < SLOTS; k++) begin
      if (entry_first[0] && group_count == 3'(k))
        slots_next[ENTRY_BITS * k +: ENTRY_BITS] = {entry_exponent[0], entry_code[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_count <= '0;
      slots <= '0;
    end else if (take && beat_emit) begin
      group_count <= '0;
      slots <= '0;
    end else if (take) begin
      group_count <= count_next;
      slots <= slots_next;
    end
  end

  // line register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_last <= 1'b0;
    end else if (take && beat_emit) begin
      line_valid <= 1'b1;
      line_last <= entry_last[0] && !beat_straddle;
    end else if (tail_go) begin
      line_valid <= 1'b1;
      line_last <= 1'b1;
    end else if (line_ready) begin
      line_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take && beat_emit) begin
      line_data <= merged;
      line_header <= {entry_last[0] && !beat_straddle, slots_next, count_next};
    end else if (tail_go) begin
      line_data <= line_held;
      line_header <= {1'b1, {(SLOTS * ENTRY_BITS){1'b0}}, 3'd0};
    end
  end

endmodule
