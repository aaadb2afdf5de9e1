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

endmodule
