class hsb_tb_descriptor;

  int index;

  // possible contents after the last known event, null for no chain; two entries while an ACK race is open
  hsb_tb_chain alternatives [$];

  // block that keeps it busy, from PREPARE or the first beat until its last beat is delivered
  hsb_tb_block user;
  hsb_tb_block waiters [$];
  int last_lane;

  // contents before the last ACK, for an ACK that may still be in flight when a block starts
  longint ack_cycle;
  hsb_tb_chain before_ack [$];

  // the last ACK taken at the message port, served or held
  longint ack_taken;

  // the MAC sent an ACK and no new data since, so it retransmits nothing more of D
  bit acknowledged;

  // block that last took D, and a PREPARE that waits in the page manager for its release
  hsb_tb_block writer;
  hsb_tb_block held_prepare;

  function new(input int index);
    this.index = index;
    this.alternatives.push_back(null);
    this.user = null;
    this.last_lane = -1;
    this.ack_cycle = -1000000;
    this.ack_taken = -1000000;
    this.acknowledged = 0;
    this.writer = null;
    this.held_prepare = null;
  endfunction

  function bit ambiguous();
    return alternatives.size() > 1;
  endfunction

  function bit holds_chain();
    foreach (alternatives[i])
      if (alternatives[i] != null)
        return 1;
    return 0;
  endfunction

  function void push_waiter(input hsb_tb_block block);
    waiters.push_back(block);
  endfunction

  function hsb_tb_block pop_waiter();
    return waiters.pop_front();
  endfunction

  function int waiters_size();
    return waiters.size();
  endfunction

  function hsb_tb_chain chain();
    if (alternatives.size() == 1)
      return alternatives[0];
    return null;
  endfunction

endclass
