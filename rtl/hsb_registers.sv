module hsb_registers
  import hsb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // bridge handshake
  input  logic                            bridge_req,
  input  logic                            bridge_commit,
  input  logic                            bridge_write,
  input  logic [9:0]                      bridge_addr,
  input  logic [31:0]                     bridge_wdata,
  output logic                            bridge_ack,
  output logic [31:0]                     bridge_rdata,
  output logic                            core_ready,
  output logic                            irq,

  // page manager
  input  logic                            pm_ready,
  input  logic [12:0]                     pm_free_pages,
  input  logic [12:0]                     pm_reserved_pages,
  input  logic                            pm_unknown_msg,
  input  logic                            pm_dup_ack,

  // lanes
  input  logic [LANES-1:0]                lane_block_done,
  input  logic [LANES-1:0]                lane_unstored,
  input  logic [LANES-1:0]                lane_axi_error,
  input  logic [LANES-1:0]                lane_idle,
  output logic [LANES-1:0]                lane_cfg_enable,
  output logic [LANES-1:0][2:0]           lane_cfg_width_max,
  output logic [LANES-1:0][BASE_BITS-1:0] lane_cfg_base
);

  localparam logic [31:0] DESIGN_ID = 32'h4853_4201;
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CONTROL_WORD = 10'h001;
  localparam logic [9:0] BASE_WORD = 10'h002;
  localparam logic [9:0] STATUS_WORD = 10'h004;
  localparam logic [9:0] RESERVED_PAGES_WORD = 10'h005;
  localparam logic [9:0] UNSTORED_WORD = 10'h006;
  localparam logic [9:0] MSG_ERRORS_WORD = 10'h007;
  localparam logic [9:0] IRQ_STATUS_WORD = 10'h008;
  localparam logic [9:0] IRQ_ENABLE_WORD = 10'h009;
  localparam logic [9:0] LANE_BLOCKS_WORD = 10'h00C;
  localparam int CFG_BITS = 1 + 3 + BASE_BITS;
  localparam int PM_STATUS_BITS = 1 + 13 + 13 + 1 + 1;
  localparam int PM_STAGES = 2;
  localparam int COUNT_BITS = 16;
  localparam logic [COUNT_BITS-1:0] COUNT_MAX = '1;

  logic                            rst_n_q;
  logic                            req_synced;
  logic                            ack_q;
  logic [31:0]                     rdata_q;
  logic [31:0]                     read_value;
  logic                            write_strobe;
  logic [2:0]                      irq_clear;

  logic                            enable_q;
  logic [2:0]                      width_max_q;
  logic [BASE_BITS-1:0]            base_q;
  logic [2:0]                      irq_status_q;
  logic [2:0]                      irq_enable_q;
  logic                            irq_q;
  logic [COUNT_BITS-1:0]           unstored_count_q;
  logic [COUNT_BITS-1:0]           unknown_count_q;
  logic [COUNT_BITS-1:0]           dup_ack_count_q;
  logic [LANES-1:0][COUNT_BITS-1:0] lane_blocks_q;
  logic [COUNT_BITS+2:0]           unstored_sum;
  logic [2:0]                      unstored_lanes;
  logic [2:0]                      irq_events;

  logic [LANES-1:0][CFG_BITS-1:0]  cfg_stage_q;
  logic [PM_STAGES-1:0][PM_STATUS_BITS-1:0] pm_stage_q;
  logic                            status_ready;
  logic [12:0]                     free_pages;
  logic [12:0]                     reserved_pages;
  logic                            unknown_msg;
  logic                            dup_ack;
  logic [LANES-1:0]                block_done;
  logic [LANES-1:0]                unstored;
  logic [LANES-1:0]                axi_error;
  logic [LANES-1:0]                idle;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // bridge handshake, read at the rising request and written at the falling one
  hsb_sync u_req_sync (
    .clk(clk),
    .rst_n(rst_n_q),
    .async_in(bridge_req),
    .sync_out(req_synced)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      ack_q <= 1'b0;
    end else if (!ack_q && req_synced && status_ready) begin
      ack_q <= 1'b1;
    end else if (ack_q && !req_synced) begin
      ack_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!ack_q && req_synced) begin
      rdata_q <= read_value;
    end
  end

  assign write_strobe = ack_q & !req_synced & bridge_commit & bridge_write;

  // read
  always_comb begin
    read_value = '0;
    case (bridge_addr)
      ID_WORD: begin
        read_value = DESIGN_ID;
      end
      CONTROL_WORD: begin
        read_value[0] = enable_q;
        read_value[6:4] = width_max_q;
      end
      BASE_WORD: begin
        read_value[BASE_BITS-1:0] = base_q;
      end
      STATUS_WORD: begin
        read_value[0] = status_ready;
        read_value[1] = &idle;
        read_value[28:16] = free_pages;
      end
      RESERVED_PAGES_WORD: begin
        read_value[12:0] = reserved_pages;
      end
      UNSTORED_WORD: begin
        read_value[15:0] = unstored_count_q;
      end
      MSG_ERRORS_WORD: begin
        read_value = {dup_ack_count_q, unknown_count_q};
      end
      IRQ_STATUS_WORD: begin
        read_value[2:0] = irq_status_q;
      end
      IRQ_ENABLE_WORD: begin
        read_value[2:0] = irq_enable_q;
      end
      LANE_BLOCKS_WORD,
      LANE_BLOCKS_WORD + 10'd1,
      LANE_BLOCKS_WORD + 10'd2,
      LANE_BLOCKS_WORD + 10'd3: begin
        read_value[15:0] = lane_blocks_q[bridge_addr[1:0]];
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      enable_q <= 1'b0;
      width_max_q <= 3'd6;
      base_q <= '0;
      irq_enable_q <= '0;
    end else if (write_strobe) begin
      if (bridge_addr == CONTROL_WORD) begin
        enable_q <= bridge_wdata[0];
        width_max_q <= bridge_wdata[6:4];
      end
      if (bridge_addr == BASE_WORD) begin
        base_q <= bridge_wdata[BASE_BITS-1:0];
      end
      if (bridge_addr == IRQ_ENABLE_WORD) begin
        irq_enable_q <= bridge_wdata[2:0];
      end
    end
  end

  // interrupt, where an event in the cycle of a clear leaves its bit set
  assign irq_clear = (write_strobe && bridge_addr == IRQ_STATUS_WORD) ? bridge_wdata[2:0] : 3'b000;
  assign irq_events = {|axi_error, unknown_msg | dup_ack, |unstored};

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      irq_status_q <= '0;
      irq_q <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_events;
      irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

  // counters
  assign unstored_lanes = 3'(unstored[0]) + 3'(unstored[1]) + 3'(unstored[2]) + 3'(unstored[3]);
  assign unstored_sum = (COUNT_BITS + 3)'(unstored_count_q) + (COUNT_BITS + 3)'(unstored_lanes);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      unstored_count_q <= '0;
      unknown_count_q <= '0;
      dup_ack_count_q <= '0;
      lane_blocks_q <= '0;
    end else begin
      if (unstored_sum > (COUNT_BITS + 3)'(COUNT_MAX)) begin
        unstored_count_q <= COUNT_MAX;
      end else begin
        unstored_count_q <= unstored_sum[COUNT_BITS-1:0];
      end
      if (unknown_msg && unknown_count_q != COUNT_MAX) begin
        unknown_count_q <= unknown_count_q + 1'b1;
      end
      if (dup_ack && dup_ack_count_q != COUNT_MAX) begin
        dup_ack_count_q <= dup_ack_count_q + 1'b1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (block_done[lane]) begin
          lane_blocks_q[lane] <= lane_blocks_q[lane] + 1'b1;
        end
      end
    end
  end

  // configuration relay, one stage a lane width from the west corner
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      cfg_stage_q <= {LANES{BASE_BITS'(0), 3'd6, 1'b0}};
    end else begin
      cfg_stage_q[0] <= {base_q, width_max_q, enable_q & status_ready};
      for (int lane = 1; lane < LANES; lane++) begin
        cfg_stage_q[lane] <= cfg_stage_q[lane-1];
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_cfg
    assign lane_cfg_enable[lane] = cfg_stage_q[lane][0];
    assign lane_cfg_width_max[lane] = cfg_stage_q[lane][3:1];
    assign lane_cfg_base[lane] = cfg_stage_q[lane][CFG_BITS-1:4];
  end

  // lane status relays, lane l is l + 1 stages away
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_status
    logic [lane:0][3:0] stage_q;

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        stage_q <= '0;
      end else begin
        stage_q[0] <= {lane_idle[lane], lane_axi_error[lane], lane_unstored[lane], lane_block_done[lane]};
        for (int stage = 1; stage <= lane; stage++) begin
          stage_q[stage] <= stage_q[stage-1];
        end
      end
    end

    assign block_done[lane] = stage_q[lane][0];
    assign unstored[lane] = stage_q[lane][1];
    assign axi_error[lane] = stage_q[lane][2];
    assign idle[lane] = stage_q[lane][3];
  end

  // page manager status relay
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      pm_stage_q <= '0;
    end else begin
      pm_stage_q[0] <= {pm_dup_ack, pm_unknown_msg, pm_reserved_pages, pm_free_pages, pm_ready};
      for (int stage = 1; stage < PM_STAGES; stage++) begin
        pm_stage_q[stage] <= pm_stage_q[stage-1];
      end
    end
  end

  assign status_ready = pm_stage_q[PM_STAGES-1][0];
  assign free_pages = pm_stage_q[PM_STAGES-1][13:1];
  assign reserved_pages = pm_stage_q[PM_STAGES-1][26:14];
  assign unknown_msg = pm_stage_q[PM_STAGES-1][27];
  assign dup_ack = pm_stage_q[PM_STAGES-1][28];

  assign bridge_ack = ack_q;
  assign bridge_rdata = rdata_q;
  assign core_ready = status_ready;
  assign irq = irq_q;

endmodule
