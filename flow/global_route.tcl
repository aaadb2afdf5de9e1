source [file join [file dirname [info script]] setup.tcl]
begin_stage global_route
set ::clock_tree_built 1
load_stage cts {slow fast}

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $route_adjustment
set_dont_use $repair_dont_use

# route, then repair with the routed wires
tee -quiet -file $results/global_route_first.log {global_route -allow_congestion -verbose}
estimate_parasitics -global_routing
budget_references {estimate_parasitics -global_routing}
report_figure wns_before_repair_ps [format %.1f [sta::worst_slack -max]]
report_figure hold_wns_before_repair_ps [format %.1f [sta::worst_slack -min]]

repair_design
repair_timing -setup -setup_margin 0
# the kit's hold buffers fall under the *xp* pattern and are freed for hold repair alone, since
# setup repair would take them as slow, weak repeaters
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
global_route -start_incremental
detailed_placement
check_placement
tee -quiet -file $results/global_route_incremental.log {global_route -end_incremental -verbose}

# figures
estimate_parasitics -global_routing
budget_references {estimate_parasitics -global_routing}
report_cell_figures
report_timing_figures
report_clock_figures
lassign [route_overflow $results/global_route_incremental.log] usage overflow
report_figure route_usage_pct $usage
report_figure route_overflow $overflow
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $results/global_route_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $results/global_route_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $results/global_route_timing.rpt

save_stage global_route
# the netlist of this stage, for the equivalence check where a level goes no further
write_verilog -remove_cells [physical_cells] $results/global_route.v
