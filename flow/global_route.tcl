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

# boundary leaves
# registers on the hops between levels that the tree leaves too early on the routed wires: for each group of
# route_register_groups (offset from the level's mean, floor, register patterns), every leaf net of its registers
# that arrives more than the floor before the mean plus the offset gets buffers on the group's pins, whole steps
# and a last one whose master from the trim list adds the delay nearest the shortfall. The global route knows the
# wires to within a few ps of the routed design, where the tree stage's placement estimates do not. A leaf within
# the floor keeps its clock, since the fastest buffer would take it further past the target than it is short.
if {[info exists route_register_groups]} {
  proc leaf_arrival {pins} {
    expr {[tcl::mathop::+ {*}[lmap pin $pins { get_property $pin arrival_max_rise }]] / [llength $pins]}
  }
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni [concat $macro_masters $partition_masters]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set chosen {}
  foreach {offset floor patterns} $route_register_groups {
    set leaves [dict create]
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $pattern/CLK] {
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    if {![dict size $leaves]} {
      error "no register matches the route register group $patterns"
    }
    set target [expr {$mean + $offset}]
    set count 0
    set pin_count 0
    dict for {net pins} $leaves {
      incr pin_count [llength $pins]
      set want [expr {$target - [leaf_arrival $pins]}]
      if {$want >= $floor} {
        lappend chosen $pins $want
        incr count
      }
    }
    puts [format "route registers %s: %d clock pins on %d leaf nets, target %.1f ps (mean %.1f), %d leaves to move" \
      [lindex $patterns 0] $pin_count [dict size $leaves] $target $mean $count]
  }

  # the delay that the buffers add is read on placement estimates, where a leaf's own short nets differ little
  global_route -start_incremental
  estimate_parasitics -placement
  set moves {}
  set count 0
  foreach {pins want} $chosen {
    set before [leaf_arrival $pins]
    set buffers [expr {max(1, int(ceil($want / $route_register_step)))}]
    for {set step 0} {$step < $buffers} {incr step} {
      insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins $pins -buffer_name route_leaf$count \
        -net_name route_leaf$count
      incr count
    }
    set last [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]]
    lappend moves [get_full_name $last] $pins $before $want
  }
  # the new nets are estimated once; a change of master changes only pin capacitances, which the timer takes
  # from the libraries
  estimate_parasitics -placement
  set misses {}
  foreach {last pins before want} $moves {
    set best {}
    foreach master $route_register_trim {
      replace_cell $last $master
      set miss [expr {[leaf_arrival $pins] - $before - $want}]
      if {$best eq "" || abs($miss) < abs([lindex $best 1])} {
        set best [list $master $miss]
      }
    }
    replace_cell $last [lindex $best 0]
    lappend misses [lindex $best 1]
  }
  detailed_placement
  check_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  budget_references {estimate_parasitics -global_routing}
  if {[llength $misses]} {
    puts [format "route registers: %d leaves moved with %d buffers, miss against the shortfall %.1f to %.1f ps" \
      [expr {[llength $moves] / 4}] $count [tcl::mathfunc::min {*}$misses] [tcl::mathfunc::max {*}$misses]]
  }
  report_figure route_register_buffers $count
}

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
