module hsb_slot_station
  import hsb_pkg::*;
#(
  // 1 where out_ready comes from logic of the same partition, 0 where it is a port
  parameter bit READY_INSIDE = 1'b0
) (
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

  if (READY_INSIDE) begin : g_output_register
    logic                 ready_q;
    logic                 out_valid_q;
    logic                 out_full_q;
    logic [SLOT_BITS-1:0] out_data_q;
    logic                 skid_full_q;
    logic [SLOT_BITS-1:0] skid_data_q;
    logic                 accept;
    logic                 head_free;
    logic                 out_full_next;
    logic                 skid_full_next;

    assign accept = in_valid & ready_q;
    assign head_free = !out_full_q | (out_valid_q & out_ready);

    always_comb begin
      out_full_next = out_full_q;
      skid_full_next = skid_full_q;
      if (head_free) begin
        out_full_next = skid_full_q | accept;
        skid_full_next = 1'b0;
      end else if (accept) begin
        skid_full_next = 1'b1;
      end
    end

    // while disabled the beats stay inside and are not offered
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_q <= 1'b0;
        out_valid_q <= 1'b0;
        out_full_q <= 1'b0;
        skid_full_q <= 1'b0;
      end else begin
        ready_q <= enable & !skid_full_next;
        out_valid_q <= enable & out_full_next;
        out_full_q <= out_full_next;
        skid_full_q <= skid_full_next;
      end
    end

    always_ff @(posedge clk) begin
      if (head_free && skid_full_q) begin
        out_data_q <= skid_data_q;
      end else if (head_free && accept) begin
        out_data_q <= in_data;
      end
      if (!head_free && accept) begin
        skid_data_q <= in_data;
      end
    end

    assign in_ready = ready_q;
    assign out_valid = out_valid_q;
    assign out_data = out_data_q;
    assign holding = out_full_q | skid_full_q;
  end else begin : g_two_entries
    // the output select drives every data bit, so it is kept in several copies of the read pointer
    localparam int SELECT_COPIES = 8;

    logic                 ready_q;
    logic                 out_valid_q;
    logic [1:0]           full_q;
    logic [1:0]           full_next;
    logic                 write_q;
    logic                 read_q;
    logic [SELECT_COPIES-1:0] select_q;
    logic [SLOT_BITS-1:0] entry_q [2];
    logic                 accept;
    logic                 take;
    logic [1:0]           full_after_accept;
    logic                 valid_if_taken;
    logic                 valid_if_held;

    // two entries written and read in turn: the data registers load on their own state alone, so
    // neither in_valid nor out_ready reaches the 143-bit enables
    assign accept = in_valid & ready_q;
    assign take = out_valid_q & out_ready;

    always_comb begin
      full_after_accept = full_q;
      if (accept) begin
        full_after_accept[write_q] = 1'b1;
      end
    end

    always_comb begin
      full_next = full_after_accept;
      if (take) begin
        full_next[read_q] = 1'b0;
      end
    end

    // out_ready comes late from the port, so it only picks between two settled results
    assign valid_if_taken = enable & full_after_accept[!read_q];
    assign valid_if_held = enable & full_after_accept[read_q];

    // while disabled the beats stay inside and are not offered
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_q <= 1'b0;
        out_valid_q <= 1'b0;
        full_q <= 2'b00;
        write_q <= 1'b0;
        read_q <= 1'b0;
        select_q <= '0;
      end else begin
        full_q <= full_next;
        if (accept) begin
          write_q <= !write_q;
        end
        if (take) begin
          read_q <= !read_q;
          select_q <= ~select_q;
        end
        ready_q <= enable & (take | (full_after_accept != 2'b11));
        out_valid_q <= take ? valid_if_taken : valid_if_held;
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
    for (genvar bit_index = 0; bit_index < SLOT_BITS; bit_index++) begin : g_out_bit
      assign out_data[bit_index] = select_q[bit_index * SELECT_COPIES / SLOT_BITS] ? entry_q[1][bit_index]
                                                                                  : entry_q[0][bit_index];
    end
    assign holding = full_q != 2'b00;
  end

endmodule
