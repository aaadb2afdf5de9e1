module hsb_pm_arbiter
  import hsb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   lane_pending,
  input  logic [11:0]  lane_op,
  input  logic [191:0] lane_data,
  output logic [3:0]   grant,

  input  logic         offer_valid,
  input  logic [1:0]   offer_type,
  input  logic [11:0]  offer_desc,
  output logic         offer_take,
  output logic [11:0]  cmd_desc,
  output logic         busy_insert,
  output logic         busy_remove,
  input  logic         desc_busy,
  input  logic         desc_held,
  input  logic         busy_full,

  output logic         desc_op_valid,
  input  logic         desc_op_ready,
  output logic [11:0]  desc_op_desc,
  output logic         desc_op_write,
  output logic         desc_op_nack,
  output logic [31:0]  desc_op_value,
  output logic         desc_op_result,
  input  logic         desc_result_valid,
  input  logic [31:0]  desc_result_value,

  output logic         link_op_valid,
  input  logic         link_op_ready,
  output logic [11:0]  link_op_page,
  output logic         link_op_write,
  output logic [15:0]  link_op_value,
  output logic         link_op_result,
  input  logic         link_result_valid,
  input  logic [15:0]  link_result_value,

  output logic         pop,
  output logic         append,
  output logic [11:0]  append_head,
  output logic [11:0]  append_tail,
  output logic [3:0]   append_pages,
  output logic         reserve,
  output logic         give_back,
  output logic [3:0]   give_back_pages,
  input  logic [11:0]  free_head,
  input  logic [11:0]  free_tail,
  input  logic         free_empty,
  input  logic         can_reserve,

  output logic         rsp_fire,
  output logic [1:0]   rsp_lane,
  output logic [33:0]  rsp_data,
  output logic         dup_ack,
  output logic         active
);

  // one-hot sequencer states, bit positions
  localparam int IDLE = 0;
  localparam int START = 1;
  localparam int ACQUIRE = 2;
  localparam int DESC_WAIT = 3;
  localparam int LINK_WAIT = 4;
  localparam int STORE_LINK = 5;
  localparam int OLD_DESC = 6;
  localparam int TAIL_READ = 7;
  localparam int TAIL_WAIT = 8;
  localparam int APPEND = 9;
  localparam int FINISH = 10;
  localparam int STATES = 11;

  typedef enum logic [3:0] {
    CMD_NONE,
    CMD_ACQUIRE,
    CMD_RESERVE,
    CMD_ALLOC,
    CMD_LINK_READ,
    CMD_LINK_WRITE,
    CMD_RELEASE,
    CMD_ACK,
    CMD_NACK
  } command_t;

  logic [STATES-1:0] state;
  logic [STATES-1:0] state_next;
  command_t    command;
  command_t    lane_command;
  logic [1:0]  cmd_lane;
  logic [47:0] cmd_data;

  logic [1:0]  lane_pointer;
  logic [3:0]  rotated;
  logic [1:0]  rotated_pick;
  logic [1:0]  pick;
  logic [2:0]  pick_op;
  logic        take_message;
  logic        take_lane;

  logic        desc_waiting;
  logic        link_waiting;
  logic        desc_ready;
  logic        link_ready;
  logic        reserve_granted;
  logic [11:0] old_head;
  logic [11:0] old_tail;
  logic [3:0]  chain_pages;
  logic        load_old;
  logic        load_pages;
  logic        acquire_reserve;

  logic [11:0] cmd_next;
  logic [11:0] cmd_tail;
  logic [4:0]  cmd_lines;
  logic [3:0]  cmd_used;
  logic [1:0]  cmd_action;
  logic        cmd_reserve;

  assign cmd_desc = cmd_data[11:0];
  assign cmd_next = cmd_data[23:12];
  assign cmd_tail = cmd_data[35:24];
  assign cmd_lines = cmd_data[40:36];
  assign cmd_used = cmd_data[44:41];
  assign cmd_action = cmd_data[46:45];
  assign cmd_reserve = cmd_data[47];

  // lane round robin, messages first
  assign rotated = 4'(({lane_pending, lane_pending}) >> lane_pointer);

  always_comb begin
    rotated_pick = '0;
    for (int l = 3; l >= 0; l--) begin
      if (rotated[l]) begin
        rotated_pick = 2'(l);
      end
    end
  end

  assign pick = rotated_pick + lane_pointer;
  assign pick_op = lane_op[3*pick +: 3];
  assign take_message = state[IDLE] & offer_valid;
  assign take_lane = state[IDLE] & ~offer_valid & (|lane_pending);
  assign offer_take = take_message;
  assign grant = take_lane ? (4'd1 << pick) : 4'd0;

  always_comb begin
    case (pick_op)
      PM_ACQUIRE: lane_command = CMD_ACQUIRE;
      PM_RESERVE: lane_command = CMD_RESERVE;
      PM_ALLOC: lane_command = CMD_ALLOC;
      PM_LINK_READ: lane_command = CMD_LINK_READ;
      PM_LINK_WRITE: lane_command = CMD_LINK_WRITE;
      PM_RELEASE: lane_command = CMD_RELEASE;
      default: lane_command = CMD_NONE;
    endcase
  end

  // command register
  always_ff @(posedge clk) begin
    if (take_lane) begin
      command <= lane_command;
      cmd_lane <= pick;
      cmd_data <= lane_data[48*pick +: 48];
    end else if (take_message) begin
      command <= (offer_type == MSG_NACK[1:0]) ? CMD_NACK : CMD_ACK;
      cmd_data <= {36'd0, offer_desc};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATES'(1) << IDLE;
      lane_pointer <= '0;
    end else begin
      state <= state_next;
      if (take_lane) begin
        lane_pointer <= pick + 2'd1;
      end
    end
  end

  // table results; a result may come before the state that uses it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_waiting <= 1'b0;
      link_waiting <= 1'b0;
    end else begin
      if (desc_op_valid & desc_op_ready & desc_op_result) begin
        desc_waiting <= 1'b1;
      end else if (desc_result_valid) begin
        desc_waiting <= 1'b0;
      end
      if (link_op_valid & link_op_ready & link_op_result) begin
        link_waiting <= 1'b1;
      end else if (link_result_valid) begin
        link_waiting <= 1'b0;
      end
    end
  end

  assign desc_ready = desc_result_valid | ~desc_waiting;
  assign link_ready = link_result_valid | ~link_waiting;

  always_ff @(posedge clk) begin
    if (acquire_reserve) begin
      reserve_granted <= cmd_reserve & can_reserve;
    end
    if (load_old) begin
      old_head <= desc_result_value[11:0];
      old_tail <= desc_result_value[23:12];
    end
    if (load_pages) begin
      chain_pages <= link_result_value[15:12];
    end
  end

  // sequencer
  always_comb begin
    state_next = state;
    desc_op_valid = 1'b0;
    desc_op_desc = cmd_desc;
    desc_op_write = 1'b0;
    desc_op_nack = 1'b0;
    desc_op_value = '0;
    desc_op_result = 1'b0;
    link_op_valid = 1'b0;
    link_op_page = cmd_desc;
    link_op_write = 1'b0;
    link_op_value = '0;
    link_op_result = 1'b0;
    pop = 1'b0;
    append = 1'b0;
    reserve = 1'b0;
    give_back = 1'b0;
    busy_insert = 1'b0;
    busy_remove = 1'b0;
    rsp_fire = 1'b0;
    rsp_data = '0;
    dup_ack = 1'b0;
    acquire_reserve = 1'b0;
    load_old = 1'b0;
    load_pages = 1'b0;

    // the state is one-hot from reset on; a plain case keeps a random start state of a gate-level
    // simulation from stopping on an overlap check
    case (1'b1)
      state[IDLE]: begin
        if (take_lane | (take_message & (offer_type != MSG_PREPARE[1:0]))) begin
          state_next = STATES'(1) << START;
        end
      end

      state[START]: begin
        case (command)
          CMD_ACQUIRE: begin
            state_next = STATES'(1) << ACQUIRE;
          end
          CMD_RESERVE: begin
            reserve = can_reserve;
            rsp_fire = 1'b1;
            rsp_data[33] = can_reserve;
            state_next = STATES'(1) << IDLE;
          end
          CMD_ALLOC: begin
            link_op_valid = 1'b1;
            link_op_page = free_head;
            link_op_result = 1'b1;
            if (link_op_ready) begin
              state_next = STATES'(1) << LINK_WAIT;
            end
          end
          CMD_LINK_READ: begin
            link_op_valid = 1'b1;
            link_op_result = 1'b1;
            if (link_op_ready) begin
              state_next = STATES'(1) << LINK_WAIT;
            end
          end
          CMD_LINK_WRITE: begin
            link_op_valid = 1'b1;
            link_op_write = 1'b1;
            link_op_value = {4'd0, cmd_next};
            if (link_op_ready) begin
              rsp_fire = 1'b1;
              state_next = STATES'(1) << IDLE;
            end
          end
          CMD_RELEASE: begin
            if (cmd_action == RELEASE_STORE) begin
              desc_op_valid = 1'b1;
              desc_op_write = 1'b1;
              desc_op_value = {DESC_STORED, cmd_lines, cmd_tail, cmd_next};
              desc_op_result = 1'b1;
              if (desc_op_ready) begin
                give_back = 1'b1;
                state_next = STATES'(1) << STORE_LINK;
              end
            end else if (cmd_action == RELEASE_CLEAR) begin
              desc_op_valid = 1'b1;
              desc_op_write = 1'b1;
              desc_op_result = 1'b1;
              if (desc_op_ready) begin
                state_next = STATES'(1) << OLD_DESC;
              end
            end else begin
              state_next = STATES'(1) << FINISH;
            end
          end
          CMD_ACK: begin
            desc_op_valid = 1'b1;
            desc_op_write = 1'b1;
            desc_op_result = 1'b1;
            if (desc_op_ready) begin
              state_next = STATES'(1) << OLD_DESC;
            end
          end
          CMD_NACK: begin
            desc_op_valid = 1'b1;
            desc_op_nack = 1'b1;
            if (desc_op_ready) begin
              state_next = STATES'(1) << IDLE;
            end
          end
          default: begin
            rsp_fire = 1'b1;
            state_next = STATES'(1) << IDLE;
          end
        endcase
      end

      // refused while busy, while messages wait for it, or with the busy set full
      state[ACQUIRE]: begin
        if (desc_busy | desc_held | busy_full) begin
          rsp_fire = 1'b1;
          state_next = STATES'(1) << IDLE;
        end else begin
          desc_op_valid = 1'b1;
          desc_op_result = 1'b1;
          if (desc_op_ready) begin
            busy_insert = 1'b1;
            reserve = cmd_reserve & can_reserve;
            acquire_reserve = 1'b1;
            state_next = STATES'(1) << DESC_WAIT;
          end
        end
      end

      state[DESC_WAIT]: begin
        if (desc_ready) begin
          rsp_fire = 1'b1;
          rsp_data = {reserve_granted, 1'b1, desc_result_value};
          state_next = STATES'(1) << IDLE;
        end
      end

      state[LINK_WAIT]: begin
        if (link_ready) begin
          rsp_fire = 1'b1;
          if (command == CMD_ALLOC) begin
            pop = 1'b1;
            rsp_data[11:0] = free_head;
          end else begin
            rsp_data[15:0] = link_result_value;
          end
          state_next = STATES'(1) << IDLE;
        end
      end

      state[STORE_LINK]: begin
        link_op_valid = 1'b1;
        link_op_page = cmd_tail;
        link_op_write = 1'b1;
        link_op_value = {cmd_used, 12'd0};
        if (link_op_ready) begin
          state_next = STATES'(1) << OLD_DESC;
        end
      end

      // free the old chain if the descriptor held one; reading its page count clears the tail link
      state[OLD_DESC]: begin
        if (desc_ready) begin
          load_old = 1'b1;
          if (desc_result_value[31:29] != DESC_EMPTY) begin
            link_op_valid = 1'b1;
            link_op_page = desc_result_value[23:12];
            link_op_write = 1'b1;
            link_op_result = 1'b1;
            state_next = STATES'(1) << (link_op_ready ? TAIL_WAIT : TAIL_READ);
          end else begin
            dup_ack = (command == CMD_ACK);
            state_next = STATES'(1) << FINISH;
          end
        end
      end

      state[TAIL_READ]: begin
        link_op_valid = 1'b1;
        link_op_page = old_tail;
        link_op_write = 1'b1;
        link_op_result = 1'b1;
        if (link_op_ready) begin
          state_next = STATES'(1) << TAIL_WAIT;
        end
      end

      state[TAIL_WAIT]: begin
        if (link_ready) begin
          load_pages = 1'b1;
          state_next = STATES'(1) << APPEND;
        end
      end

      // an empty list takes the chain as it is, otherwise the old tail links to it
      state[APPEND]: begin
        if (free_empty) begin
          append = 1'b1;
          state_next = STATES'(1) << FINISH;
        end else begin
          link_op_valid = 1'b1;
          link_op_page = free_tail;
          link_op_write = 1'b1;
          link_op_value = {4'd0, old_head};
          if (link_op_ready) begin
            append = 1'b1;
            state_next = STATES'(1) << FINISH;
          end
        end
      end

      state[FINISH]: begin
        if (command == CMD_RELEASE) begin
          busy_remove = 1'b1;
          rsp_fire = 1'b1;
        end
        state_next = STATES'(1) << IDLE;
      end

    endcase
  end

  assign append_head = old_head;
  assign append_tail = old_tail;
  assign append_pages = chain_pages;
  assign give_back_pages = 4'd10 - cmd_used;
  assign rsp_lane = cmd_lane;
  assign active = ~state[IDLE];

endmodule
