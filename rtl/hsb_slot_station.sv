module hsb_slot_station
  import hsb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 enable,
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [SLOT_BITS-1:0] in_data,
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [SLOT_BITS-1:0] out_data,
  output logic                 holding
);

  logic                 ready_q;
  logic                 out_valid_q;
  logic [1:0]           full_q;
  logic [1:0]           full_next;
  logic                 write_q;
  logic                 read_q;
  logic [SLOT_BITS-1:0] entry_q [2];
  logic                 accept;
  logic                 take;

  // two entries written and read in turn: the data registers load on their own state alone, so
  // neither in_valid nor out_ready reaches the 143-bit enables
  assign accept = in_valid & ready_q;
  assign take = out_valid_q & out_ready;

  always_comb begin
    full_next = full_q;
    if (take) begin
      full_next[read_q] = 1'b0;
    end
    if (accept) begin
      full_next[write_q] = 1'b1;
    end
  end

  // while disabled the beats stay inside and are not offered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      out_valid_q <= 1'b0;
      full_q <= 2'b00;
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      full_q <= full_next;
      if (accept) begin
        write_q <= !write_q;
      end
      if (take) begin
        read_q <= !read_q;
      end
      ready_q <= enable & (full_next != 2'b11);
      out_valid_q <= enable & full_next[take ? !read_q : read_q];
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (write_q == 1'(entry) && !full_q[entry]) begin
        entry_q[entry] <= in_data;
      end
    end
  end

  assign in_ready = ready_q;
  assign out_valid = out_valid_q;
  assign out_data = read_q ? entry_q[1] : entry_q[0];
  assign holding = full_q != 2'b00;

endmodule
