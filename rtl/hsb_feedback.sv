module hsb_feedback
  import hsb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        msg_valid,
  input  logic [3:0]  msg_type,
  input  logic [1:0]  msg_lane,
  input  logic [11:0] msg_desc,
  output logic        unknown_msg,
  output logic [3:0]  freed,

  output logic        offer_valid,
  output logic [1:0]  offer_type,
  output logic [11:0] offer_desc,
  input  logic        offer_take,
  input  logic [3:0]  prep_full,
  output logic [3:0]  prep_load,

  input  logic [11:0] cmd_desc,
  input  logic        busy_insert,
  input  logic        busy_remove,
  output logic        desc_busy,
  output logic        desc_held,
  output logic        busy_full,

  output logic        active
);

  localparam int QUEUE = 8;
  localparam int BUSY = 16;

  // held messages; an entry waits for the older entries of its descriptor, a PREPARE also for the older
  // PREPAREs of its lane, and an ACK or PREPARE for its descriptor to be released
  logic [QUEUE-1:0] entry_valid;
  logic [1:0]       entry_type [QUEUE];
  logic [11:0]      entry_desc [QUEUE];
  logic [1:0]       entry_lane [QUEUE];
  logic [QUEUE-1:0] entry_blocked;
  logic [QUEUE-1:0] entry_after [QUEUE];

  // busy descriptors
  logic [BUSY-1:0]  busy_valid;
  logic [11:0]      busy_desc [BUSY];

  logic [QUEUE-1:0] offer_select;
  logic [QUEUE-1:0] offer_mask;
  logic [1:0]       offer_lane;

  logic             known;
  logic             enqueue;
  logic             incoming_is_cmd;
  logic             incoming_busy;
  logic             incoming_prepare;
  logic [QUEUE-1:0] incoming_match;
  logic [QUEUE-1:0] incoming_lane_match;
  logic [BUSY-1:0]  busy_match_incoming;
  logic [QUEUE-1:0] free_slot;
  logic [QUEUE-1:0] taken;
  logic [QUEUE-1:0] remaining;
  logic [QUEUE-1:0] cmd_match;
  logic [QUEUE-1:0] held_next;
  logic [BUSY-1:0]  busy_cmd_match;
  logic [BUSY-1:0]  busy_free_slot;
  logic [BUSY-1:0]  busy_valid_next;
  logic [QUEUE-1:0] eligible;
  logic [QUEUE-1:0] eligible_masked;
  logic [QUEUE-1:0] pick;
  logic [QUEUE-1:0] pick_masked;
  logic [QUEUE-1:0] pick_any;
  logic             ack_in;
  logic [QUEUE-1:0] drop;
  logic [3:0]       drop_count;

  // decode
  assign known = (msg_type == MSG_ACK) | (msg_type == MSG_NACK) | (msg_type == MSG_PREPARE);
  assign enqueue = msg_valid & known;
  assign unknown_msg = msg_valid & ~known;
  assign incoming_is_cmd = (msg_desc == cmd_desc);
  assign ack_in = enqueue & (msg_type == MSG_ACK);
  assign incoming_prepare = msg_type == MSG_PREPARE;

  // comparisons against the queue and the busy set
  for (genvar i = 0; i < QUEUE; i++) begin : g_queue_match
    assign taken[i] = offer_take & offer_select[i];
    assign remaining[i] = entry_valid[i] & ~taken[i];
    assign incoming_match[i] = remaining[i] & (entry_desc[i] == msg_desc);
    assign incoming_lane_match[i] = remaining[i] & (entry_type[i] == MSG_PREPARE[1:0]) & (entry_lane[i] == msg_lane);
    assign cmd_match[i] = entry_desc[i] == cmd_desc;
    // an ACK drops the PREPAREs of its descriptor that wait here
    assign drop[i] = ack_in & incoming_match[i] & (entry_type[i] == MSG_PREPARE[1:0]);
  end

  for (genvar j = 0; j < BUSY; j++) begin : g_busy_match
    assign busy_match_incoming[j] = busy_valid[j] & (busy_desc[j] == msg_desc);
    assign busy_cmd_match[j] = busy_valid[j] & (busy_desc[j] == cmd_desc);
  end

  // an insert or remove in this cycle counts as done before the new message
  assign incoming_busy = ((|busy_match_incoming) & ~(busy_remove & incoming_is_cmd)) |
                         (busy_insert & incoming_is_cmd);

  always_comb begin
    free_slot = '0;
    for (int i = QUEUE - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_slot = QUEUE'(1) << i;
      end
    end
  end

  // queue entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (remaining & ~drop) | (enqueue ? free_slot : '0);
    end
  end

  // credits for the feedback port: every entry that leaves and every message that never entered
  always_comb begin
    drop_count = '0;
    for (int i = 0; i < QUEUE; i++) begin
      drop_count = drop_count + 4'(drop[i]);
    end
  end

  assign freed = drop_count + 4'(offer_take) + 4'(unknown_msg);

  for (genvar i = 0; i < QUEUE; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (enqueue & free_slot[i]) begin
        entry_type[i] <= msg_type[1:0];
        entry_desc[i] <= msg_desc;
        entry_lane[i] <= msg_lane;
        // a NACK is not held for a busy descriptor, so that NACKs for prepared blocks cannot fill the queue
        entry_blocked[i] <= incoming_busy & (msg_type != MSG_NACK);
        entry_after[i] <= (incoming_match | (incoming_prepare ? incoming_lane_match : '0)) & ~drop;
      end else begin
        if (busy_remove & cmd_match[i]) begin
          entry_blocked[i] <= 1'b0;
        end
        entry_after[i] <= entry_after[i] & ~taken & ~drop;
      end
    end
  end

  // busy set
  always_comb begin
    busy_free_slot = '0;
    for (int j = BUSY - 1; j >= 0; j--) begin
      if (!busy_valid[j]) begin
        busy_free_slot = BUSY'(1) << j;
      end
    end
  end

  always_comb begin
    busy_valid_next = busy_valid;
    if (busy_insert) begin
      busy_valid_next = busy_valid | busy_free_slot;
    end
    if (busy_remove) begin
      busy_valid_next = busy_valid & ~busy_cmd_match;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_valid <= '0;
    end else begin
      busy_valid <= busy_valid_next;
    end
  end

  for (genvar j = 0; j < BUSY; j++) begin : g_busy_entry
    always_ff @(posedge clk) begin
      if (busy_insert & busy_free_slot[j]) begin
        busy_desc[j] <= cmd_desc;
      end
    end
  end

  // lookups for the command, registered for the acquire decision
  for (genvar i = 0; i < QUEUE; i++) begin : g_held
    assign held_next[i] = (enqueue & free_slot[i]) ? incoming_is_cmd : (remaining[i] & cmd_match[i]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_busy <= 1'b0;
      desc_held <= 1'b0;
      busy_full <= 1'b0;
    end else begin
      desc_busy <= |busy_cmd_match;
      desc_held <= |held_next;
      busy_full <= &busy_valid_next;
    end
  end

  // offer the next message that may be served, round robin over the slots; none is offered in the cycle
  // after an ACK, whose pick may still name a PREPARE that the ACK dropped
  for (genvar i = 0; i < QUEUE; i++) begin : g_eligible
    assign eligible[i] = remaining[i] & ~entry_blocked[i] & ~(|(entry_after[i] & entry_valid)) &
                         ((entry_type[i] != MSG_PREPARE[1:0]) | ~prep_full[entry_lane[i]]);
  end

  assign eligible_masked = eligible & offer_mask;

  always_comb begin
    pick_masked = '0;
    pick_any = '0;
    for (int i = QUEUE - 1; i >= 0; i--) begin
      if (eligible_masked[i]) begin
        pick_masked = QUEUE'(1) << i;
      end
      if (eligible[i]) begin
        pick_any = QUEUE'(1) << i;
      end
    end
  end

  assign pick = (|eligible_masked) ? pick_masked : pick_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_mask <= '1;
    end else begin
      offer_valid <= (|eligible) & ~offer_take & ~ack_in;
      if (offer_take) begin
        for (int i = 0; i < QUEUE; i++) begin
          offer_mask[i] <= |(offer_select & ((QUEUE'(1) << i) - QUEUE'(1)));
        end
      end
    end
  end

  always_comb begin
    offer_type = '0;
    offer_desc = '0;
    offer_lane = '0;
    for (int i = 0; i < QUEUE; i++) begin
      if (offer_select[i]) begin
        offer_type = offer_type | entry_type[i];
        offer_desc = offer_desc | entry_desc[i];
        offer_lane = offer_lane | entry_lane[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    offer_select <= pick;
  end

  for (genvar l = 0; l < 4; l++) begin : g_prep_load
    assign prep_load[l] = offer_take & (offer_type == MSG_PREPARE[1:0]) & (offer_lane == 2'(l));
  end

  assign active = (|entry_valid) | offer_valid | msg_valid;

endmodule
