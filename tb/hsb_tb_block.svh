class hsb_tb_block;

  int serial;
  int lane;
  int descriptor;
  bit new_data;
  int beats;
  byte llr [];

  // a beat outside any block: first is 0, last is lone_last
  bit lone;
  bit lone_last;
  logic [12:0] lone_tag;

  // stimulus options
  int spacing;
  longint not_before;
  bit skip_gate;
  int group;
  bit race_ok;
  bit ack_when_accepted;
  bit ack_when_first_out;
  bit ack_when_final;
  bit nack_when_final;
  bit release_claim;
  hsb_tb_block then_prepare;

  // driver progress
  int sent;
  int accepted;
  longint first_accept;
  longint last_accept;
  longint first_out;
  longint last_out;
  int worst_latency;

  // prefetch and descriptor ownership, and a PREPARE held in the page manager for room in the lane queue or for
  // the release of the block before it
  bit prepare_sent;
  bit prepared;
  bit prepare_held;
  bit prepare_pm_held;
  bit cancelled;
  bit cancel_by_ack;
  bit dropped;
  longint cancel_cycle;
  int lines_read;
  int lines_before_start;
  int walk_lines;
  longint prepare_cycle;
  bit activated;
  bit acquired;
  int width_max;

  // combine candidates: stored chain (null for none) and whether an ACK is held until release
  hsb_tb_chain base [$];
  bit held [$];
  int held_acks;

  bit predicted_stored;
  hsb_tb_chain result;
  byte delivered [];
  int mismatches;
  int line_errors;
  bit raced;
  bit finalized;

  // write-back
  int writes;
  int header_count;
  bit writes_complete;
  int last_write_number;
  bit released;
  hsb_tb_chain touched [$];

  function new(input int serial, input int lane, input int descriptor, input bit new_data, input int beats);
    this.serial = serial;
    this.lane = lane;
    this.descriptor = descriptor;
    this.new_data = new_data;
    this.beats = beats;
    this.lone = 0;
    this.lone_last = 0;
    this.lone_tag = '0;
    this.spacing = 0;
    this.not_before = 0;
    this.skip_gate = 0;
    this.group = 0;
    this.sent = 0;
    this.accepted = 0;
    this.first_accept = -1;
    this.last_accept = -1;
    this.first_out = -1;
    this.last_out = -1;
    this.worst_latency = 0;
    this.prepare_cycle = -1;
    this.cancelled = 0;
    this.dropped = 0;
    this.cancel_cycle = -1;
    this.lines_read = 0;
    this.lines_before_start = -1;
    this.walk_lines = 0;
    this.prepare_held = 0;
    this.prepare_pm_held = 0;
    this.cancel_by_ack = 0;
    this.then_prepare = null;
    this.result = null;
    this.width_max = 6;
    this.held_acks = 0;
    this.header_count = -1;
    this.last_write_number = -1;
    this.llr = new[beats * 16];
    this.delivered = new[beats * 16];
  endfunction

  function void fill(input longint unsigned seed, input int profile);
    longint unsigned state;
    int width;
    int low;
    int high;
    state = seed_state(seed, serial);
    for (int g = 0; g < (beats * 16 + 31) / 32; g++) begin
      case (profile)
        PROFILE_LARGE: width = 8;
        PROFILE_SMALL: width = 1 + random_below(state, 3);
        PROFILE_EDGE: width = random_below(state, 4) == 0 ? 1 + random_below(state, 8) : 8;
        default: width = 1 + random_below(state, 8);
      endcase
      low = -(1 << (width - 1));
      high = (1 << (width - 1)) - 1;
      for (int i = 0; i < 32; i++)
        if (32 * g + i < beats * 16) begin
          if (profile == PROFILE_EDGE && random_below(state, 3) == 0)
            llr[32 * g + i] = random_below(state, 2) == 0 ? 8'sd127 : -8'sd128;
          else
            llr[32 * g + i] = byte'(low + random_below(state, high - low + 1));
        end
    end
  endfunction

  function logic [127:0] beat_data(input int beat);
    logic [127:0] data;
    for (int i = 0; i < 16; i++)
      data[8 * i +: 8] = llr[16 * beat + i];
    return data;
  endfunction

  function logic [12:0] tag();
    if (lone)
      return lone_tag;
    return {new_data, 12'(descriptor)};
  endfunction

  function string name();
    if (lone)
      return $sformatf("lone beat #%0d on lane %0d", serial, lane);
    return $sformatf("block #%0d (lane %0d, descriptor %0d, %s, %0d beats)", serial, lane, descriptor,
                     new_data ? "new data" : "retransmission", beats);
  endfunction

endclass
