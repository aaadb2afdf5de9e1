source [file join [file dirname [info script]] setup.tcl]
begin_stage route
set ::clock_tree_built 1
load_stage global_route {slow fast}

# the global route decides: an overflow, or a clock missed by far, is not routed in detail
set global [read_figures global_route]
if {[dict get $global route_overflow] > 0} {
  error "global route overflows by [dict get $global route_overflow] tracks"
}
if {[dict get $global wns_ps] < $route_wns_floor_ps} {
  error "global route misses setup by [dict get $global wns_ps] ps, beyond $route_wns_floor_ps ps"
}

# detailed route
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
tee -file $results/route_detail.log [list detailed_route -output_drc $results/route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1]
set handle [open $results/route_detail.log]
set counts [regexp -all -inline {Number of violations = (\d+)} [read $handle]]
close $handle
if {[llength $counts] == 0} {
  error "no violation count in $results/route_detail.log"
}
set violations [lindex $counts end]

# the last violations: the nets in them lose their wires and are routed again in an incremental pass
for {set retry 1} {$violations > 0 && $retry <= 2} {incr retry} {
  set handle [open $results/route_drc.rpt]
  set names [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {set name}]]
  close $handle
  if {[llength $names] == 0} {
    error "$violations violations and no net named in $results/route_drc.rpt"
  }
  global_route -start_incremental
  foreach name $names {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  tee -file $results/route_detail_retry$retry.log [list detailed_route -output_drc $results/route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1]
  set handle [open $results/route_detail_retry$retry.log]
  set counts [regexp -all -inline {Number of violations = (\d+)} [read $handle]]
  close $handle
  if {[llength $counts] == 0} {
    error "no violation count in $results/route_detail_retry$retry.log"
  }
  puts "route retry $retry: nets [join $names { }] routed again, [lindex $counts end] violations left"
  set violations [lindex $counts end]
}
report_figure router_violations $violations
if {$violations > 0} {
  write_db $results/route_violations.odb
  error "$violations violations left after detailed route, listed in $results/route_drc.rpt"
}
# the kit has no antenna rules, so this only confirms that nothing is found
report_figure antenna_violations [check_antennas]

# fill
# the gaps are filled in the threshold flavour of their neighbours, and without decap cells, which could
# break spacing to the wires
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

save_stage route
write_verilog -remove_cells [physical_cells] $results/route.v

# extraction after the database is written, since it drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef
budget_references [list read_spef $results/route.spef]

# figures
report_cell_figures
report_timing_figures
report_clock_figures
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $results/route_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $results/route_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $results/route_timing.rpt
