  // entries of the feedback queue and the busy set may differ between the copies only while they are free
  always_comb begin
    if (ports_checked) begin
      for (int i = 0; i < 8; i++) begin
        assert (!u_original.u_feedback.entry_valid[i] |
          ((u_original.u_feedback.entry_type[i] == u_mutant.u_feedback.entry_type[i]) &
           (u_original.u_feedback.entry_desc[i] == u_mutant.u_feedback.entry_desc[i]) &
           (u_original.u_feedback.entry_lane[i] == u_mutant.u_feedback.entry_lane[i]) &
           (u_original.u_feedback.entry_blocked[i] == u_mutant.u_feedback.entry_blocked[i]) &
           (u_original.u_feedback.entry_after[i] == u_mutant.u_feedback.entry_after[i])));
      end
      for (int j = 0; j < 16; j++) begin
        assert (!u_original.u_feedback.busy_valid[j] |
          (u_original.u_feedback.busy_desc[j] == u_mutant.u_feedback.busy_desc[j]));
      end
    end
  end
