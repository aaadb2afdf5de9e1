module hsb_axi_side_station
  import hsb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // lanes
  input  logic [1:0]                     lane_ar_valid,
  output logic [1:0]                     lane_ar_ready,
  input  logic [1:0][ADDR_BITS-1:0]      lane_ar_addr,
  input  logic [1:0][3:0]                lane_ar_len,
  input  logic [1:0]                     lane_w_valid,
  output logic [1:0]                     lane_w_ready,
  input  logic [1:0][ADDR_BITS-1:0]      lane_w_addr,
  input  logic [1:0][HALF_LINE_BITS-1:0] lane_w_data,
  input  logic [1:0]                     lane_w_last,
  output logic [1:0]                     lane_r_valid,
  output logic [LINE_BITS-1:0]           lane_r_data,
  output logic                           lane_r_last,
  output logic                           lane_r_error,
  output logic [1:0]                     lane_b_valid,
  output logic                           lane_b_error,

  // port
  output logic                           ar_valid,
  input  logic                           ar_ready,
  output logic                           ar_lane,
  output logic [ADDR_BITS-1:0]           ar_addr,
  output logic [3:0]                     ar_len,
  output logic                           half_valid,
  input  logic                           half_ready,
  output logic                           half_lane,
  output logic                           half_high,
  output logic [ADDR_BITS-1:0]           half_addr,
  output logic [HALF_LINE_BITS-1:0]      half_data,
  input  logic [1:0]                     r_valid,
  input  logic [LINE_BITS-1:0]           r_data,
  input  logic                           r_last,
  input  logic                           r_error,
  input  logic [1:0]                     b_valid,
  input  logic                           b_error
);

  localparam int LANE_AR_BITS = ADDR_BITS + 4;
  localparam int LANE_W_BITS = 1 + ADDR_BITS + HALF_LINE_BITS;

  logic                           rst_n_q;

  logic [1:0]                     ar_entry_valid;
  logic [1:0]                     ar_entry_ready;
  logic [1:0][LANE_AR_BITS-1:0]   ar_entry;
  logic [1:0]                     ar_station_holding;
  logic [1:0]                     w_entry_valid;
  logic [1:0]                     w_entry_ready;
  logic [1:0][LANE_W_BITS-1:0]    w_entry;
  logic [1:0]                     w_station_holding;

  logic                           ar_valid_q;
  logic                           ar_lane_q;
  logic [ADDR_BITS-1:0]           ar_addr_q;
  logic [3:0]                     ar_len_q;
  logic                           ar_turn_q;
  logic                           ar_free;
  logic                           ar_pick;
  logic                           ar_load;

  logic                           low_sent_q;
  logic                           half_valid_q;
  logic                           half_lane_q;
  logic                           half_high_q;
  logic [ADDR_BITS-1:0]           half_addr_q;
  logic [HALF_LINE_BITS-1:0]      half_data_q;
  logic                           w_turn_q;
  logic                           half_free;
  logic                           w_pick;
  logic                           half_load;

  logic [1:0]                     r_valid_q;
  logic                           r_any_q;
  logic [LINE_BITS-1:0]           r_data_q;
  logic                           r_last_q;
  logic                           r_error_q;
  logic [1:0]                     b_valid_q;
  logic                           b_any_q;
  logic                           b_error_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // The station runs on the free clock: a root gate's enable would come from the lanes' pins and the
  // port across the hub band, and its clock pin sits a tree below the registers it gates, which left
  // no time for it. Synthesis gates the registers that load with a valid, and the entry stations load
  // their data registers only with a beat.

  // lane entry stations
  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    hsb_quiet_station #(
      .WIDTH(LANE_AR_BITS)
    ) u_ar_station (
      .clk(clk),
      .rst_n(rst_n_q),
      .in_valid(lane_ar_valid[lane]),
      .in_ready(lane_ar_ready[lane]),
      .in_data({lane_ar_addr[lane], lane_ar_len[lane]}),
      .out_valid(ar_entry_valid[lane]),
      .out_ready(ar_entry_ready[lane]),
      .out_data(ar_entry[lane]),
      .holding(ar_station_holding[lane])
    );

    hsb_quiet_station #(
      .WIDTH(LANE_W_BITS)
    ) u_w_station (
      .clk(clk),
      .rst_n(rst_n_q),
      .in_valid(lane_w_valid[lane]),
      .in_ready(lane_w_ready[lane]),
      .in_data({lane_w_last[lane], lane_w_addr[lane], lane_w_data[lane]}),
      .out_valid(w_entry_valid[lane]),
      .out_ready(w_entry_ready[lane]),
      .out_data(w_entry[lane]),
      .holding(w_station_holding[lane])
    );
  end

  // read request merge
  assign ar_free = !ar_valid_q | ar_ready;
  assign ar_pick = (&ar_entry_valid) ? ar_turn_q : ar_entry_valid[1];
  assign ar_load = ar_free & (|ar_entry_valid);
  assign ar_entry_ready[0] = ar_free & !ar_pick;
  assign ar_entry_ready[1] = ar_free & ar_pick;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      ar_valid_q <= 1'b0;
      ar_turn_q <= 1'b0;
    end else begin
      if (ar_free) begin
        ar_valid_q <= |ar_entry_valid;
      end
      if (ar_load) begin
        ar_turn_q <= !ar_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      ar_lane_q <= ar_pick;
      ar_addr_q <= ar_entry[ar_pick][LANE_AR_BITS-1:4];
      ar_len_q <= ar_entry[ar_pick][3:0];
    end
  end

  // half lines to the port, held by one lane from its low half to its high half; the port assembles
  // the line, so the hub band carries a half line for each side
  assign half_free = !half_valid_q | half_ready;
  assign w_pick = low_sent_q ? half_lane_q : ((&w_entry_valid) ? w_turn_q : w_entry_valid[1]);
  assign half_load = half_free & w_entry_valid[w_pick];
  assign w_entry_ready[0] = half_free & !w_pick;
  assign w_entry_ready[1] = half_free & w_pick;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      low_sent_q <= 1'b0;
      half_valid_q <= 1'b0;
      w_turn_q <= 1'b0;
    end else begin
      if (half_free) begin
        half_valid_q <= half_load;
      end
      if (half_load) begin
        low_sent_q <= !low_sent_q;
      end
      if (half_load && !low_sent_q) begin
        w_turn_q <= !w_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (half_load) begin
      half_lane_q <= w_pick;
      half_high_q <= low_sent_q;
      half_addr_q <= w_entry[w_pick][HALF_LINE_BITS +: ADDR_BITS];
      half_data_q <= w_entry[w_pick][HALF_LINE_BITS-1:0];
    end
  end

  // a lane sends its low half first and marks the high half last
`ifndef SYNTHESIS
  // registers start at random values in simulation, and the reset chain passes a few of them on, so
  // the checks arm only after eight cycles of reset in a row
  logic [3:0] reset_cycles = '0;
  logic       reset_seen;

  always @(posedge clk) begin
    if (rst_n_q) begin
      if (!reset_cycles[3]) begin
        reset_cycles <= '0;
      end
    end else if (!reset_cycles[3]) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
  end

  assign reset_seen = reset_cycles[3];

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n_q && half_load) begin
      assert (w_entry[w_pick][LANE_W_BITS-1] == low_sent_q);
    end
  end
`endif

  // read data and write responses
  // the valids to the lanes drive nothing else, and the clock gate keeps its own copies
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      r_valid_q <= 2'b00;
      b_valid_q <= 2'b00;
      r_any_q <= 1'b0;
      b_any_q <= 1'b0;
    end else begin
      r_valid_q <= r_valid;
      b_valid_q <= b_valid;
      r_any_q <= |r_valid;
      b_any_q <= |b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|r_valid) begin
      r_data_q <= r_data;
      r_last_q <= r_last;
      r_error_q <= r_error;
    end
    if (|b_valid) begin
      b_error_q <= b_error;
    end
  end

  assign ar_valid = ar_valid_q;
  assign ar_lane = ar_lane_q;
  assign ar_addr = ar_addr_q;
  assign ar_len = ar_len_q;
  assign half_valid = half_valid_q;
  assign half_lane = half_lane_q;
  assign half_high = half_high_q;
  assign half_addr = half_addr_q;
  assign half_data = half_data_q;
  assign lane_r_valid = r_valid_q;
  assign lane_r_data = r_data_q;
  assign lane_r_last = r_last_q;
  assign lane_r_error = r_error_q;
  assign lane_b_valid = b_valid_q;
  assign lane_b_error = b_error_q;

endmodule
