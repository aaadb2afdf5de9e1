  // the table clock of either copy runs while the tables initialise or ready, and registers that load while
  // nothing reads them may differ between the copies only until they are read; the reset leaves them so
  // whenever the internal reset misses the first cycle
  always_comb begin
    if (ports_checked) begin
      init_lockstep: assert ((u_original.u_descriptor_table.init_active == u_original.u_link_table.init_active) &
                             (u_original.u_descriptor_table.init_row == u_original.u_link_table.init_row) &
                             (u_original.u_descriptor_table.init_done == u_original.u_link_table.init_done));
      init_flags: assert (u_original.u_descriptor_table.init_active == !u_original.u_descriptor_table.init_done);
      ready_wait: assert (u_original.stat_ready | !u_original.reset_n | u_original.u_descriptor_table.init_active |
                          (&u_original.u_descriptor_table.mem_ce));

      // descriptor table
      desc_access: assert (!u_original.u_descriptor_table.access_valid |
        ((u_original.u_descriptor_table.access_word == u_mutant.u_descriptor_table.access_word) &
         (u_original.u_descriptor_table.access_half == u_mutant.u_descriptor_table.access_half) &
         (u_original.u_descriptor_table.access_write == u_mutant.u_descriptor_table.access_write) &
         (u_original.u_descriptor_table.access_nack == u_mutant.u_descriptor_table.access_nack) &
         (u_original.u_descriptor_table.access_result == u_mutant.u_descriptor_table.access_result) &
         (u_original.u_descriptor_table.access_value == u_mutant.u_descriptor_table.access_value)));
      desc_read: assert (!u_original.u_descriptor_table.read_valid |
        ((u_original.u_descriptor_table.read_word == u_mutant.u_descriptor_table.read_word) &
         (u_original.u_descriptor_table.read_half == u_mutant.u_descriptor_table.read_half) &
         (u_original.u_descriptor_table.read_write == u_mutant.u_descriptor_table.read_write) &
         (u_original.u_descriptor_table.read_nack == u_mutant.u_descriptor_table.read_nack) &
         (u_original.u_descriptor_table.read_result == u_mutant.u_descriptor_table.read_result) &
         (u_original.u_descriptor_table.read_value == u_mutant.u_descriptor_table.read_value)));
      desc_merge: assert (!u_original.u_descriptor_table.merge_valid |
        ((u_original.u_descriptor_table.merge_word == u_mutant.u_descriptor_table.merge_word) &
         (u_original.u_descriptor_table.merge_half == u_mutant.u_descriptor_table.merge_half) &
         (u_original.u_descriptor_table.merge_write == u_mutant.u_descriptor_table.merge_write) &
         (u_original.u_descriptor_table.merge_nack == u_mutant.u_descriptor_table.merge_nack) &
         (u_original.u_descriptor_table.merge_result == u_mutant.u_descriptor_table.merge_result) &
         (u_original.u_descriptor_table.merge_value == u_mutant.u_descriptor_table.merge_value) &
         (u_original.u_descriptor_table.merge_data == u_mutant.u_descriptor_table.merge_data)));
      desc_read_word: assert (!u_original.u_descriptor_table.read_valid |
        (u_original.u_descriptor_table.mem_rdata[u_original.u_descriptor_table.read_word[10:8]] ==
         u_mutant.u_descriptor_table.mem_rdata[u_original.u_descriptor_table.read_word[10:8]]));
      desc_row: assert (!(|u_original.u_descriptor_table.mem_ce) |
        (u_original.u_descriptor_table.mem_row == u_mutant.u_descriptor_table.mem_row));
      desc_write: assert (!((|u_original.u_descriptor_table.mem_ce) & u_original.u_descriptor_table.mem_we) |
        (u_original.u_descriptor_table.mem_wdata == u_mutant.u_descriptor_table.mem_wdata));
      desc_prior: assert (!(u_original.u_descriptor_table.access_valid | u_original.u_descriptor_table.read_valid |
                            u_original.u_descriptor_table.merge_valid) |
        (u_original.u_descriptor_table.prior_valid == u_mutant.u_descriptor_table.prior_valid));

      // link table
      link_access: assert (!u_original.u_link_table.access_valid |
        ((u_original.u_link_table.access_word == u_mutant.u_link_table.access_word) &
         (u_original.u_link_table.access_quarter == u_mutant.u_link_table.access_quarter) &
         (u_original.u_link_table.access_write == u_mutant.u_link_table.access_write) &
         (u_original.u_link_table.access_result == u_mutant.u_link_table.access_result) &
         (u_original.u_link_table.access_value == u_mutant.u_link_table.access_value)));
      link_read: assert (!u_original.u_link_table.read_valid |
        ((u_original.u_link_table.read_word == u_mutant.u_link_table.read_word) &
         (u_original.u_link_table.read_quarter == u_mutant.u_link_table.read_quarter) &
         (u_original.u_link_table.read_write == u_mutant.u_link_table.read_write) &
         (u_original.u_link_table.read_result == u_mutant.u_link_table.read_result) &
         (u_original.u_link_table.read_value == u_mutant.u_link_table.read_value)));
      link_merge: assert (!u_original.u_link_table.merge_valid |
        ((u_original.u_link_table.merge_word == u_mutant.u_link_table.merge_word) &
         (u_original.u_link_table.merge_quarter == u_mutant.u_link_table.merge_quarter) &
         (u_original.u_link_table.merge_write == u_mutant.u_link_table.merge_write) &
         (u_original.u_link_table.merge_result == u_mutant.u_link_table.merge_result) &
         (u_original.u_link_table.merge_value == u_mutant.u_link_table.merge_value) &
         (u_original.u_link_table.merge_data == u_mutant.u_link_table.merge_data)));
      link_read_word: assert (!u_original.u_link_table.read_valid |
        (u_original.u_link_table.mem_rdata[u_original.u_link_table.read_word[9:8]] ==
         u_mutant.u_link_table.mem_rdata[u_original.u_link_table.read_word[9:8]]));
      link_row: assert (!(|u_original.u_link_table.mem_ce) |
        (u_original.u_link_table.mem_row == u_mutant.u_link_table.mem_row));
      link_write: assert (!((|u_original.u_link_table.mem_ce) & u_original.u_link_table.mem_we) |
        (u_original.u_link_table.mem_wdata == u_mutant.u_link_table.mem_wdata));
      link_prior: assert (!(u_original.u_link_table.access_valid | u_original.u_link_table.read_valid |
                            u_original.u_link_table.merge_valid) |
        (u_original.u_link_table.prior_valid == u_mutant.u_link_table.prior_valid));

      // feedback queue and sequencer
      offer: assert (!u_original.u_feedback.offer_valid |
        (u_original.u_feedback.offer_select == u_mutant.u_feedback.offer_select));
      lookups: assert (u_original.u_arbiter.state[0] |
        ((u_original.desc_busy == u_mutant.desc_busy) & (u_original.desc_held == u_mutant.desc_held) &
         (u_original.busy_full == u_mutant.busy_full)));
    end
  end
