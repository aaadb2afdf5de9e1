module hsb_free_list (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pop,
  input  logic [11:0] pop_next,
  input  logic        append,
  input  logic [11:0] append_head,
  input  logic [11:0] append_tail,
  input  logic [3:0]  append_pages,
  input  logic        reserve,
  input  logic        give_back,
  input  logic [3:0]  give_back_pages,
  output logic [11:0] head,
  output logic [11:0] tail,
  output logic        empty,
  output logic        can_reserve,
  output logic [12:0] free_pages,
  output logic [12:0] reserved_pages
);

  logic [12:0] unreserved;

  // list ends and page count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 12'd0;
      tail <= 12'd4095;
      free_pages <= 13'd4096;
    end else if (pop) begin
      head <= pop_next;
      free_pages <= free_pages - 13'd1;
    end else if (append) begin
      if (empty) begin
        head <= append_head;
      end
      tail <= append_tail;
      free_pages <= free_pages + 13'(append_pages);
    end
  end

  assign empty = (free_pages == 13'd0);

  // reservations; free pages not reserved are counted apart to keep the subtraction off the decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_pages <= '0;
      unreserved <= 13'd4096;
    end else if (pop) begin
      reserved_pages <= reserved_pages - 13'd1;
    end else if (reserve) begin
      reserved_pages <= reserved_pages + 13'd10;
      unreserved <= unreserved - 13'd10;
    end else if (give_back) begin
      reserved_pages <= reserved_pages - 13'(give_back_pages);
      unreserved <= unreserved + 13'(give_back_pages);
    end else if (append) begin
      unreserved <= unreserved + 13'(append_pages);
    end
  end

  assign can_reserve = (unreserved >= 13'd10);

endmodule
