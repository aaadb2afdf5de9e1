# read by the layout scripts after each stage loads its database

# the router buffers nets over and into hardened blocks against crosstalk, which no sign-off limit
# asks for; at the top that took 23,000 buffers at global route
set_signoff_parts -noise_cures 0

# repair prices 1% of the period at 20% of cell area, since the cores have room, keeps working on the
# ends within reach where others miss, and keeps a buffer at every port, which sign-off asks for and
# the default takes out where the port's outside is constrained
set_opt_config -area_per_period 20 -close_reachable 1 -keep_port_buffers 1

# repair of the routed design on its extracted wires, with new routes, rounds that lose undone
proc router_routed_repair {platform hold_margin {setup_margin 0}} {
  repair_routed_timing -rounds 4 -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
}
