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

  function new(input int index);
    this.index = index;
    this.alternatives.push_back(null);
    this.user = null;
    this.last_lane = -1;
    this.ack_cycle = -1000000;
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
