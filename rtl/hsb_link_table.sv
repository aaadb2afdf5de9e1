module hsb_link_table (
  input  logic        clk,
  input  logic        rst_n,
  output logic        init_done,
  input  logic        op_valid,
  output logic        op_ready,
  input  logic [11:0] op_page,
  input  logic        op_write,
  input  logic [15:0] op_value,
  input  logic        op_result,
  output logic        result_valid,
  output logic [15:0] result_value,
  output logic        active
);

  logic        init_active;
  logic [7:0]  init_row;
  logic [63:0] init_links;

  logic [3:0]  mem_ce;
  logic        mem_we;
  logic        mem_init;
  logic        mem_wrap;
  logic [7:0]  mem_row;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata [4];

  logic        access_valid;
  logic [9:0]  access_word;
  logic [1:0]  access_quarter;
  logic        access_write;
  logic        access_result;
  logic [15:0] access_value;

  logic        read_valid;
  logic [9:0]  read_word;
  logic [1:0]  read_quarter;
  logic        read_write;
  logic        read_result;
  logic [15:0] read_value;

  logic        merge_valid;
  logic [9:0]  merge_word;
  logic [1:0]  merge_quarter;
  logic        merge_write;
  logic        merge_result;
  logic [15:0] merge_value;
  logic [63:0] merge_data;

  logic        written_valid;
  logic        prior_valid;
  logic [9:0]  written_word;
  logic [63:0] written_data;

  logic        accept;
  logic        port_free;
  logic        write_back;
  logic        forward;
  logic [63:0] current;
  logic [15:0] old_value;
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

  // page bits 9:0 of the next page, the macro bits are added per macro
  for (genvar q = 0; q < 4; q++) begin : g_init_link
    logic [9:0] next_low;
    assign next_low = {init_row, 2'(q)} + 10'd1;
    assign init_links[16*q +: 16] = {6'd0, next_low};
  end

  // the port takes no operation in the cycle of a write-back or right after another operation, so
  // operations are at least two cycles apart and only one write can be newer than a word just read
  assign write_back = merge_valid & merge_write;
  assign op_ready = init_done & port_free;
  assign accept = op_valid & op_ready;

  // macro port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= '0;
      mem_we <= 1'b0;
      mem_init <= 1'b0;
      mem_wrap <= 1'b0;
    end else if (init_active) begin
      mem_ce <= '1;
      mem_we <= 1'b1;
      mem_init <= 1'b1;
      mem_wrap <= &init_row;
    end else if (write_back) begin
      mem_ce <= 4'd1 << merge_word[9:8];
      mem_we <= 1'b1;
      mem_init <= 1'b0;
      mem_wrap <= 1'b0;
    end else if (accept) begin
      mem_ce <= 4'd1 << op_page[11:10];
      mem_we <= 1'b0;
      mem_init <= 1'b0;
      mem_wrap <= 1'b0;
    end else begin
      mem_ce <= '0;
      mem_we <= 1'b0;
      mem_init <= 1'b0;
      mem_wrap <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (init_active) begin
      mem_row <= init_row;
    end else if (write_back) begin
      mem_row <= merge_word[7:0];
    end else begin
      mem_row <= op_page[9:2];
    end
    mem_wdata <= init_active ? init_links : merged;
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    localparam logic [1:0] MACRO = 2'(m);
    localparam logic [1:0] NEXT_MACRO = 2'(m + 1);
    logic [63:0] macro_bits;
    logic [63:0] wdata;

    // the last page of a macro links to the first page of the next one
    assign macro_bits = {4'd0, mem_wrap ? NEXT_MACRO : MACRO, 10'd0, {3{4'd0, MACRO, 10'd0}}};
    assign wdata = mem_init ? (mem_wdata | macro_bits) : mem_wdata;

    hsb_sram_256x64 u_sram (
      .clk(clk),
      .ce(mem_ce[m]),
      .we(mem_we),
      .addr(mem_row),
      .wdata(wdata),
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
      port_free <= ~(read_valid & read_write) & ~accept;
    end
  end

  // stage data loads every cycle, the valid bits qualify it
  always_ff @(posedge clk) begin
    access_word <= op_page[11:2];
    access_quarter <= op_page[1:0];
    access_write <= op_write;
    access_result <= op_result;
    access_value <= op_value;

    read_word <= access_word;
    read_quarter <= access_quarter;
    read_write <= access_write;
    read_result <= access_result;
    read_value <= access_value;

    merge_word <= read_word;
    merge_quarter <= read_quarter;
    merge_write <= read_write;
    merge_result <= read_result;
    merge_value <= read_value;
    merge_data <= mem_rdata[read_word[9:8]];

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
  assign old_value = current[16*merge_quarter +: 16];

  for (genvar q = 0; q < 4; q++) begin : g_merge
    assign merged[16*q +: 16] = (merge_quarter == 2'(q)) ? merge_value : current[16*q +: 16];
  end

  assign active = init_active | (|mem_ce) | access_valid | read_valid | merge_valid | result_valid;

endmodule
