source [file join [file dirname [info script]] setup.tcl]
begin_stage cts
load_stage place {slow fast}

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use $repair_dont_use

# the tree builder puts bare sram clock pins on a macro tree of their own, clocked some 150 ps ahead
# of the registers; behind a buffer of its own each sram is balanced like a register
foreach sram [block_instances $macro_masters] {
  set pin_box [[$sram findITerm clk] getBBox]
  set sram_box [$sram getBBox]
  set y [to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  if {[$pin_box xMin] - [$sram_box xMin] < [$sram_box xMax] - [$pin_box xMax]} {
    set x [expr {[to_microns [$sram_box xMin]] - 3.0}]
  } else {
    set x [expr {[to_microns [$sram_box xMax]] + 3.0}]
  }
  insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [get_pins [$sram getName]/clk] \
    -location [list $x $y] -buffer_name sram_clock_buffer -net_name sram_clock
}
detailed_placement

# tree
clock_tree_synthesis -max_skew $clock_max_skew -buf_list $clock_buffers
detailed_placement

# timing with the tree: the constraints again, now with port delays at the registers' mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
budget_references {estimate_parasitics -placement}

# partitions: a partition's port budgets count from its registers' mean clock arrival, which must meet
# the top's, and the tree builder left the partitions' pins some 25 to 60 ps early. Buffers on each
# partition's clock pin make up the difference and the offset of the settings.
set partitions [block_instances $partition_masters]
if {[llength $partitions] > 0} {
  set partition_pins [lmap partition $partitions {string cat [$partition getName] /clk}]
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[lsearch -exact $partition_pins [get_full_name $pin]] < 0} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  foreach partition $partitions {
    set master [[$partition getMaster] getName]
    set lef [lsearch -inline -glob $::env(PARTITION_LEFS) */$master.lef]
    set handle [open [file rootname $lef]_slow.latency]
    set internal [string trim [read $handle]]
    close $handle
    set pin [get_pins [$partition getName]/clk]
    set target [expr {$top_mean - $internal + $partition_clock_offset}]
    set box [[$partition findITerm clk] getBBox]
    set location [list [to_microns [$box xMin]] [expr {[to_microns [$box yMin]] - 2.0}]]
    for {set step 0} {$step < 8} {incr step} {
      set late [get_property $pin arrival_max_rise]
      if {$late > $target - $partition_clock_step / 2.0} {
        break
      }
      insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins $pin -location $location \
        -buffer_name [$partition getName]_clock_delay$step -net_name [$partition getName]_clock_delay$step
      estimate_parasitics -placement
    }
    # a whole buffer left the pins up to 14 ps past the target (run r5), so the last one takes the master of
    # the trim list that brings the pin nearest the target
    set last ""
    foreach iterm [[[$partition findITerm clk] getNet] getITerms] {
      if {$step > 0 && [$iterm isOutputSignal]} {
        set last [$iterm getInst]
      }
    }
    if {$last ne "" && [info exists partition_clock_trim]} {
      set best {}
      foreach master $partition_clock_trim {
        replace_cell [$last getName] $master
        estimate_parasitics -placement
        set miss [expr {abs([get_property $pin arrival_max_rise] - $target)}]
        if {$best eq "" || $miss < [lindex $best 1]} {
          set best [list $master $miss]
        }
      }
      replace_cell [$last getName] [lindex $best 0]
      estimate_parasitics -placement
    }
    puts [format "partition clock: %s pin %.1f ps, target %.1f ps (top mean %.1f, inside %.1f), %d buffers, the last %s" \
      [$partition getName] [get_property $pin arrival_max_rise] $target $top_mean $internal $step \
      [expr {$last ne "" ? [[$last getMaster] getName] : "none"}]]
  }
  detailed_placement
  read_constraints
  estimate_parasitics -placement
  budget_references {estimate_parasitics -placement}
}
# registers that want another clock arrival than the tree gives them: for each group, buffers on the
# leaf nets of its registers move them towards the top's mean plus the group's offset, ahead of the repair
if {[info exists late_register_groups]} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set count 0
  foreach {offset patterns} $late_register_groups {
    set leaves [dict create]
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $pattern/CLK] {
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    set target [expr {$mean + $offset}]
    set late_pins [concat {*}[dict values $leaves]]
    if {![llength $late_pins]} {
      error "no register matches the late register group $patterns"
    }
    set before [expr {[tcl::mathop::+ {*}[lmap pin $late_pins { get_property $pin arrival_max_rise }]] / [llength $late_pins]}]
    set added 0
    dict for {net pins} $leaves {
      set arrival [expr {[tcl::mathop::+ {*}[lmap pin $pins { get_property $pin arrival_max_rise }]] / [llength $pins]}]
      # with a trim list, whole steps up to the target and a last buffer trimmed back to it
      if {[info exists late_register_trim]} {
        set buffers [expr {int(ceil(($target - $arrival) / $late_register_step))}]
      } else {
        set buffers [expr {round(($target - $arrival) / $late_register_step)}]
      }
      for {set step 0} {$step < $buffers} {incr step} {
        insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins $pins \
          -buffer_name late_clock$count -net_name late_clock$count
        set last [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]]
        incr count
        incr added
      }
      # the last buffer takes the master of the trim list that brings the leaf nearest the target
      if {$buffers > 0 && [info exists late_register_trim]} {
        estimate_parasitics -placement
        set best {}
        foreach master $late_register_trim {
          replace_cell [get_full_name $last] $master
          estimate_parasitics -placement
          set mean_arrival [expr {[tcl::mathop::+ {*}[lmap pin $pins { get_property $pin arrival_max_rise }]] / [llength $pins]}]
          set miss [expr {abs($mean_arrival - $target)}]
          if {$best eq "" || $miss < [lindex $best 1]} {
            set best [list $master $miss]
          }
        }
        replace_cell [get_full_name $last] [lindex $best 0]
      }
    }
    detailed_placement
    estimate_parasitics -placement
    set after [expr {[tcl::mathop::+ {*}[lmap pin $late_pins { get_property $pin arrival_max_rise }]] / [llength $late_pins]}]
    puts [format "late registers %s: %d clock pins on %d leaf nets, target %.1f ps, mean arrival %.1f ps before and %.1f ps after, %d buffers" \
      [lindex $patterns 0] [llength $late_pins] [dict size $leaves] $target $before $after $added]
  }
  read_constraints
  estimate_parasitics -placement
  budget_references {estimate_parasitics -placement}
}

report_figure setup_wns_before_repair_ps [format %.1f [sta::worst_slack -max]]
report_figure hold_wns_before_repair_ps [format %.1f [sta::worst_slack -min]]

repair_timing -setup -setup_margin 0
# the kit's hold buffers fall under the *xp* pattern and are freed for hold repair alone, since
# setup repair would take them as slow, weak repeaters
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
detailed_placement
check_placement

# figures
estimate_parasitics -placement
report_cell_figures
report_timing_figures
report_clock_figures
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $results/cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $results/cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $results/cts_timing.rpt
report_cts -out_file $results/cts_tree.rpt

save_stage cts
