source [file join [file dirname [info script]] setup.tcl]
begin_stage place
load_stage scan_stitch

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use $repair_dont_use

# placement on the stitched netlist, timing-driven where constraints exist
set options [list -density $placement_density -routability_driven -skip_io -incremental]
if {[timing_ready]} {
  lappend options -timing_driven
}
global_placement {*}$options

# a buffer at every port that switches, so that the port sees one known load and drive
buffer_ports -inputs -outputs

# electrical limits, then setup, with the wires estimated from the placement
estimate_parasitics -placement
repair_design
if {[timing_ready]} {
  repair_timing -setup -setup_margin 10
}
detailed_placement
improve_placement
check_placement

# figures
estimate_parasitics -placement
lassign [core_box] x_low y_low x_high y_high
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set slvt_count 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP" && ![$master isEndCap]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_count
    }
  }
}
report_figure cells $cell_count
report_figure slvt_pct [format %.1f [expr {100.0 * $slvt_count / max($cell_count, 1)}]]
report_figure cell_area_um2 [format %.1f $cell_area]
report_figure utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / (($x_high - $x_low) * ($y_high - $y_low))}]]
if {[timing_ready]} {
  report_figure wns_ps [format %.1f [sta::worst_slack -max]]
  report_figure tns_ps [format %.1f [sta::total_negative_slack -max]]
  report_figure failing_endpoints [sta::endpoint_violation_count max]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $results/place_timing.rpt
}

save_stage place

# congestion estimate from a global route that is not kept
set congestion_report $results/place_congestion.rpt
file delete $congestion_report
tee -quiet -file $results/place_route.log \
  [list global_route -allow_congestion -verbose -congestion_report_file $congestion_report]
set congested 0
if {[file exists $congestion_report]} {
  set handle [open $congestion_report]
  set congested [regexp -all {violation type} [read $handle]]
  close $handle
}
report_figure congested_gcells $congested
set handle [open $results/place_route.log]
set route_log [read $handle]
close $handle
if {[regexp {\nTotal\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> usage horizontal vertical total]} {
  report_figure route_usage_pct $usage
  report_figure route_overflow $total
}
