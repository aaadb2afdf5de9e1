# Slack of the eco stage counted as sign-off counts it: one corner and one mode in a session, and the
# parasitics read before the constraints, so that each port budget counts from the register whose clock
# arrival at that corner lies nearest the corner's mean (the reference that the constraints name
# themselves), not from the flow's stricter choice of the latest or earliest register near the mean, which
# the repairs of the stages keep using. Setup is read at the slow corner and hold at the fast one, in
# each mode. Nothing is changed or saved in the design.
source [file join [file dirname [info script]] setup.tcl]
set corner $::env(CORNER)
set mode $::env(MODE)
set ::env(SDC) $::env(MODE_SDC)
if {![file exists $::env(SDC)]} {
  error "no constraints for mode $mode: $::env(SDC)"
}
if {![file exists $results/eco.spef]} {
  error "no parasitics of the eco stage: $results/eco.spef"
}

read_libraries $corner
read_db $results/eco.odb
read_spef $results/eco.spef
set ::clock_tree_built 1
read_constraints
# the constraints name their reference register once the clock is propagated; without one every
# budget would count from the ideal clock edge
if {![llength [all_clocks]]} {
  error "no clock in $::env(SDC)"
}

begin_stage slack_${mode}_$corner
if {$corner eq "slow"} {
  report_figure wns_ps [format %.1f [sta::worst_slack -max]]
  report_figure tns_ps [format %.1f [sta::total_negative_slack -max]]
  report_figure failing_endpoints [sta::endpoint_violation_count max]
  report_checks -path_delay max -group_path_count 3 -format end
} else {
  report_figure hold_wns_ps [format %.1f [sta::worst_slack -min]]
  report_figure hold_tns_ps [format %.1f [sta::total_negative_slack -min]]
  report_figure hold_failing_endpoints [sta::endpoint_violation_count min]
  report_checks -path_delay min -group_path_count 3 -format end
}
