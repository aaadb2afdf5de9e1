source [file join [file dirname [info script]] setup.tcl]
begin_stage eco
set ::clock_tree_built 1
load_stage route {slow fast}

# timing from the extracted wires of the routed design, at both corners
foreach corner {slow fast} {
  read_spef -corner $corner $results/route.spef
}
budget_references {
  foreach corner {slow fast} {
    read_spef -corner $corner $::results/route.spef
  }
}
report_figure wns_before_eco_ps [format %.1f [sta::worst_slack -max]]
report_figure hold_wns_before_eco_ps [format %.1f [sta::worst_slack -min]]

# repair on the placed cells, then route the changed nets again; the router may bring a repair of
# its own for routed designs
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use $repair_dont_use
remove_fillers

# hold buffers that an earlier stage put on a path within the repair's setup margin come out where every end
# behind them keeps the hold margin without their delay; the repair below routes their nets again. A path that
# only just met setup here can miss it after the repair, as a pass-through from decoder_ready into lane 3 did by
# 4.8 ps with two hold buffers on it (run r8).
if {[info exists eco_remove_hold_buffers] && $eco_remove_hold_buffers} {
  # one buffer a round, since buffers in series each pass the test alone and the paths of a round go stale
  set removed 0
  for {set round 0} {$round < 400} {incr round} {
    set chosen ""
    foreach end [find_timing_paths -path_delay max -group_path_count 300 -endpoint_path_count 1 -slack_max 10.0] {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {![string match hold* $name] || ![regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
          continue
        }
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set delay [expr {min([get_property $pin arrival_min_rise] - [get_property $input arrival_min_rise],
                             [get_property $pin arrival_min_fall] - [get_property $input arrival_min_fall])}]
        if {[get_property $pin slack_min] > $delay + $hold_margin} {
          set chosen $name
          break
        }
      }
      if {$chosen ne ""} {
        break
      }
    }
    if {$chosen eq ""} {
      break
    }
    remove_buffers [list $chosen]
    incr removed
  }
  report_figure hold_buffers_removed $removed
}
if {[info commands router_routed_repair] ne ""} {
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
  # sign-off's own extraction read the lane 2.6 ps worse than this stage did, so setup keeps 10 ps
  if {![info exists eco_passes]} {
    set eco_passes 1
  }
  for {set pass 0} {$pass < $eco_passes} {incr pass} {
    router_routed_repair $platform $hold_margin 10
  }
  set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
} else {
  global_route -start_incremental
  repair_timing -setup -setup_margin 10
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
  detailed_placement
  check_placement
  global_route -end_incremental
  tee -file $results/eco_detail.log [list detailed_route -output_drc $results/eco_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1]
}

# port buffers on hold cells: the routed repair meets hold at a port by giving the port's buffer a hold cell,
# which then drives the port's wire. A weak driver's delay grows steeply with that wire's capacitance, which
# sign-off's extraction reads above this stage's: on feedback_msg[27] it read 13.3 fF against 11.2 fF, and
# the path went from +26.3 ps here to -11.1 ps at sign-off (run r9). Each port buffer on a hold cell whose
# setup slack lies within eco_port_hold_cell_margin takes its faster twins of the same outline and pins in
# turn (L, then SL), until its slack reaches the margin, and keeps a twin only while every path through it
# keeps the hold margin.
if {[info exists eco_port_hold_cell_margin]} {
  set port_cells {}
  foreach cell [get_cells -quiet -filter "ref_name =~ HB*"] {
    foreach pin [get_pins -of_objects $cell] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [llength [get_ports -quiet -of_objects $net]]} {
        lappend port_cells $cell
        break
      }
    }
  }
  set swapped 0
  set short 0
  foreach cell $port_cells {
    set name [get_full_name $cell]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_property $output slack_max] >= $eco_port_hold_cell_margin} {
      continue
    }
    set master [get_property $cell ref_name]
    if {![regexp {^(HB\dxp67_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
      error "port hold cell $name has an unknown master $master"
    }
    set twins [lrange {R L SL} [expr {[lsearch {R L SL} $vt] + 1}] end]
    foreach twin $twins {
      set kept [get_property [get_cells $name] ref_name]
      replace_cell $name $stem$twin
      if {[get_property $output slack_min] < $hold_margin} {
        replace_cell $name $kept
        break
      }
      incr swapped
      if {[get_property $output slack_max] >= $eco_port_hold_cell_margin} {
        break
      }
    }
    if {[get_property $output slack_max] < $eco_port_hold_cell_margin} {
      incr short
      puts [format "port hold cell %s (%s): setup %.1f ps, short of the %.1f ps margin" $name \
        [get_property [get_cells $name] ref_name] [get_property $output slack_max] $eco_port_hold_cell_margin]
    }
  }
  report_figure port_hold_cells [llength $port_cells]
  report_figure port_hold_cells_swapped $swapped
  report_figure port_hold_cells_short $short
}

# paths that still miss setup are sped up by masters of the same outline and pins, so no wire moves: first
# their hold buffers, then their other cells, take the slvt twin, the slowest arc first; a swap stands only
# while every end keeps its hold
set hold_floor [expr {min(0.0, [sta::worst_slack -min])}]
foreach {figure pattern} {hold_buffers_swapped {^HB\dxp67_ASAP7_75t_[RL]$} cells_swapped {_ASAP7_75t_[RL]$}} {
  set swapped 0
  foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 5.0] {
    set endpoint [get_property $end endpoint]
    set arcs {}
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set cell [get_cells -of_objects $pin]
        if {[regexp $pattern [get_property $cell ref_name]]} {
          lappend arcs [list [get_full_name $cell] [expr {$arrival - $previous}]]
        }
      }
      set previous $arrival
    }
    # the capturing register comes last, for its shorter setup time
    set cell [get_cells -of_objects $endpoint]
    if {[regexp $pattern [get_property $cell ref_name]]} {
      lappend arcs [list [get_full_name $cell] 0.0]
    }
    foreach arc [lsort -real -decreasing -index 1 $arcs] {
      if {[get_property $endpoint slack_max] >= 5.0} {
        break
      }
      set name [lindex $arc 0]
      set master [get_property [get_cells $name] ref_name]
      regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_SL twin
      replace_cell $name $twin
      if {[sta::worst_slack -min] < $hold_floor} {
        replace_cell $name $master
      } else {
        incr swapped
      }
    }
  }
  report_figure $figure $swapped
}

# what the router left
drt::check_drc -output_file $results/eco_drc.rpt
set handle [open $results/eco_drc.rpt]
set text [read $handle]
close $handle
set violations [regexp -all -line {^\s*violation type:} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  error "unread drc report $results/eco_drc.rpt"
}
report_figure router_violations $violations
if {$violations > 0} {
  write_db $results/eco_violations.odb
  error "$violations violations left after the eco route"
}

# fill as after routing
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

save_stage eco
file copy -force $results/eco.odb $results/final.odb
file copy -force $results/eco.def $results/final.def
write_verilog -remove_cells [physical_cells] $results/final.v

# extraction after the database is written, since it drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
file copy -force $results/final.spef $results/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/final.spef
}
budget_references {
  foreach corner {slow fast} {
    read_spef -corner $corner $::results/final.spef
  }
}

# figures
report_cell_figures
report_timing_figures
report_clock_figures
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $results/eco_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $results/eco_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $results/eco_timing.rpt
