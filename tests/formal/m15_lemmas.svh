  // entry 7 of the mutant holds the command's descriptor whenever the sequencer can insert it
  always_comb begin
    if (ports_checked) begin
      state_one_hot: assert ((u_original.u_arbiter.state != 0) &
                             ((u_original.u_arbiter.state & (u_original.u_arbiter.state - 1)) == 0));
      entry_ready: assert (!(u_original.u_arbiter.state[2] & u_original.u_feedback.busy_free_slot[7]) |
                           (u_mutant.u_feedback.busy_desc[7] == u_original.u_arbiter.cmd_desc));
    end
  end
