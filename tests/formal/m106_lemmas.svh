  // the write-back's request is sent only while the control holds it in flight
  always_comb begin
    if (ports_checked) begin
      open_in_flight: assert (request_open == u_original.u_control.in_flight_q);
      sent_in_flight: assert (!u_original.u_writeback.request_sent_q |
                              (u_original.u_control.in_flight_q & (u_original.u_control.owner_q == 2'd1)));
    end
  end
