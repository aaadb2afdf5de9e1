module hsb_descriptor_table
  import hsb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        init_done,
  input  logic        op_valid,
  output logic        op_ready,
  input  logic [11:0] op_desc,
  input  logic        op_write,
  input  logic        op_nack,
  input  logic [31:0] op_value,
  input  logic        op_result,
  output logic        result_valid,
  output logic [31:0] result_value,
  output logic        active
);

  logic        init_active;
  logic [7:0]  init_row;

  logic [7:0]  mem_ce;
  logic        mem_we;
  logic [7:0]  mem_row;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata [8];

  logic        access_valid;
  logic [10:0] access_word;
  logic        access_half;
  logic        access_write;
  logic        access_nack;
  logic        access_result;
  logic [31:0] access_value;

  logic        read_valid;
  logic [10:0] read_word;
  logic        read_half;
  logic        read_write;
  logic        read_nack;
  logic        read_result;
  logic [31:0] read_value;

  logic        merge_valid;
  logic [10:0] merge_word;
  logic        merge_half;
  logic        merge_write;
  logic        merge_nack;
  logic        merge_result;
  logic [31:0] merge_value;
  logic [63:0] merge_data;

  logic        written_valid;
  logic        prior_valid;
  logic [10:0] written_word;
  logic [63:0] written_data;

  logic        accept;
  logic        port_free;
  logic        write_back;
  logic        forward;
  logic [63:0] current;
  logic [31:0] old_value;
  logic [31:0] nacked_value;
  logic [31:0] new_value;
  logic [63:0] merged;

  // initialisation, one row of every macro a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_done <= 1'b0;
      init_row <= '0;
    end else if (init_active) begin
      init_row <= init_row + 8'd1;
      if (&init_row) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // the port takes no operation in the cycle of a write-back or right after another operation, so
  // operations are at least two cycles apart and only one write can be newer than a word just read
  assign write_back = merge_valid & (merge_write | merge_nack);
  assign op_ready = init_done & port_free;
  assign accept = op_valid & op_ready;

  // macro port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= '0;
      mem_we <= 1'b0;
    end else if (init_active) begin
      mem_ce <= '1;
      mem_we <= 1'b1;
    end else if (write_back) begin
      mem_ce <= 8'd1 << merge_word[10:8];
      mem_we <= 1'b1;
    end else if (accept) begin
      mem_ce <= 8'd1 << op_desc[11:9];
      mem_we <= 1'b0;
    end else begin
      mem_ce <= '0;
      mem_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (init_active) begin
      mem_row <= init_row;
    end else if (write_back) begin
      mem_row <= merge_word[7:0];
    end else begin
      mem_row <= op_desc[8:1];
    end
    mem_wdata <= init_active ? '0 : merged;
  end

  for (genvar m = 0; m < 8; m++) begin : g_macro
    hsb_sram_256x64 u_sram (
      .clk(clk),
      .ce(mem_ce[m]),
      .we(mem_we),
      .addr(mem_row),
      .wdata(mem_wdata),
      .rdata(mem_rdata[m])
    );
  end

  // access, read and merge stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      read_valid <= 1'b0;
      merge_valid <= 1'b0;
      result_valid <= 1'b0;
      written_valid <= 1'b0;
      prior_valid <= 1'b0;
      port_free <= 1'b0;
    end else begin
      access_valid <= accept;
      read_valid <= access_valid;
      merge_valid <= read_valid;
      result_valid <= merge_valid & merge_result;
      written_valid <= write_back;
      prior_valid <= written_valid;
      port_free <= ~(read_valid & (read_write | read_nack)) & ~accept;
    end
  end

  // stage data loads every cycle, the valid bits qualify it
  always_ff @(posedge clk) begin
    access_word <= op_desc[11:1];
    access_half <= op_desc[0];
    access_write <= op_write;
    access_nack <= op_nack;
    access_result <= op_result;
    access_value <= op_value;

    read_word <= access_word;
    read_half <= access_half;
    read_write <= access_write;
    read_nack <= access_nack;
    read_result <= access_result;
    read_value <= access_value;

    merge_word <= read_word;
    merge_half <= read_half;
    merge_write <= read_write;
    merge_nack <= read_nack;
    merge_result <= read_result;
    merge_value <= read_value;
    merge_data <= mem_rdata[read_word[10:8]];

    if (merge_valid & merge_result) begin
      result_value <= old_value;
    end
    if (write_back) begin
      written_word <= merge_word;
      written_data <= merged;
    end
  end

  // the write merged two cycles ago reaches the macro after this word was read
  assign forward = prior_valid & (written_word == merge_word);
  assign current = forward ? written_data : merge_data;
  assign old_value = merge_half ? current[63:32] : current[31:0];
  assign nacked_value = (old_value[31:29] == DESC_STORED) ? {DESC_NACKED, old_value[28:0]} : old_value;
  assign new_value = merge_write ? merge_value : nacked_value;
  assign merged = merge_half ? {new_value, current[31:0]} : {current[63:32], new_value};

  assign active = init_active | (|mem_ce) | access_valid | read_valid | merge_valid | result_valid;

endmodule
