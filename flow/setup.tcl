set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set results $::env(RESULTS)
set_thread_count 4

source $flow_dir/$level/settings.tcl
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram7_256x34 fakeram_256x64}
set partition_masters {hsb_lane hsb_page_manager}
set tap_master TAPCELL_ASAP7_75t_R
set site asap7sc7p5t
# repair may take slvt cells: the lane's port paths gained 6 ps at route with 4.6% of its cells in slvt,
# against a limit of 32%
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQN* ICG*}

source $::env(OUTLINE)

# liberty for the given corners: the kit's cells, the srams, which have one typical view only, and at
# the top the partitions' own views
array set corner_code {slow SS typical TT fast FF}
proc read_libraries {{corners slow}} {
  global platform macro_masters corner_code
  set options {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set options [list -corner $corner]
    }
    set code $corner_code($corner)
    foreach vt {RVT LVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE} {
        read_liberty {*}$options [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_2*.lib.gz]] 0]
      }
      read_liberty {*}$options $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }
    foreach macro $macro_masters {
      read_liberty {*}$options $platform/lib/NLDM/$macro.lib
    }
    foreach lib [partition_libraries $corner] {
      read_liberty {*}$options $lib
    }
  }
}

proc partition_libraries {corner} {
  set libs {}
  if {[info exists ::env(PARTITION_LEFS)]} {
    foreach lef $::env(PARTITION_LEFS) {
      set lib [file rootname $lef]_$corner.lib
      if {![file exists $lib]} {
        error "no $corner timing view of [file rootname [file tail $lef]] ($lib)"
      }
      lappend libs $lib
    }
  }
  return $libs
}

proc read_physical {} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  if {[info exists ::env(PARTITION_LEFS)]} {
    foreach lef $::env(PARTITION_LEFS) {
      read_lef $lef
    }
  }
}

proc read_constraints {} {
  global platform
  if {[info exists ::env(SDC)] && [file exists $::env(SDC)]} {
    read_sdc $::env(SDC)
  } else {
    puts "note: no constraints read, so timing is not reported"
  }
  source $platform/setRC.tcl
  # the platform prices clock wires as more resistive than m2, but trees are routed on m4 and above
  set_wire_rc -clock -layer M5
}

# Sign-off times each corner alone and counts the port budgets from the register whose clock arrival,
# midway between early and late, lies nearest that corner's mean. Registers within a picosecond of the
# mean differ by up to 22 ps in their late arrival (run r3), so any of them may be the one sign-off takes.
# Setup budgets therefore count from the latest of them at the slow corner, hold budgets from the
# earliest at the fast corner. The constraints are read again through the budget commands with those
# registers, and the parasitics are loaded again after them.
proc budget_references {parasitics} {
  global budget_reference
  array unset budget_reference
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set found [::clock_arrival::sinks $name]
    if {![dict size $found]} {
      continue
    }
    set corners [dict keys $found]
    set slow [expr {"slow" in $corners ? "slow" : [lindex $corners 0]}]
    set fast [expr {"fast" in $corners ? "fast" : [lindex $corners 0]}]
    foreach {role corner} [list max $slow min $fast] {
      set pins [dict get $found $corner]
      set mean [::clock_arrival::mean $pins]
      set nearest [tcl::mathfunc::min {*}[lmap time [dict values $pins] {expr {abs($time - $mean)}}]]
      set band [expr {max(1.0, $nearest)}]
      set earliest {}
      set latest {}
      dict for {pin time} $pins {
        if {abs($time - $mean) > $band} {
          continue
        }
        lassign [clock_window $pin $name $corner] early late
        if {$latest eq "" || $late > [lindex $latest 1]} {
          set latest [list $pin $late]
        }
        if {$earliest eq "" || $early < [lindex $earliest 1]} {
          set earliest [list $pin $early]
        }
      }
      # an input launches from the reference's late edge in setup and its early edge in hold; an output is
      # captured from the early edge in setup and the late edge in hold
      if {$role eq "max"} {
        set budget_reference($name,input,max) [lindex $latest 0]
        set budget_reference($name,output,max) [lindex $earliest 0]
      } else {
        set budget_reference($name,input,min) [lindex $earliest 0]
        set budget_reference($name,output,min) [lindex $latest 0]
      }
      puts [format "budget reference %s %s (%s): latest %s %.1f ps, earliest %s %.1f ps, mean %.1f ps" \
        $name $role $corner [get_full_name [lindex $latest 0]] [lindex $latest 1] \
        [get_full_name [lindex $earliest 0]] [lindex $earliest 1] $mean]
    }
  }
  if {![array size budget_reference]} {
    return
  }
  # the commands stand in the sta namespace and are imported at global level; both names are wrapped
  foreach kind {input output} {
    rename ::sta::set_${kind}_delay ::sta::budget_set_${kind}_delay
    proc ::sta::set_${kind}_delay {args} "budget_delay $kind {*}\$args"
    rename ::set_${kind}_delay ::budget_global_set_${kind}_delay
    proc ::set_${kind}_delay {args} "budget_delay $kind {*}\$args"
  }
  set failed [catch {read_sdc $::env(SDC)} message]
  foreach kind {input output} {
    rename ::sta::set_${kind}_delay {}
    rename ::sta::budget_set_${kind}_delay ::sta::set_${kind}_delay
    rename ::set_${kind}_delay {}
    rename ::budget_global_set_${kind}_delay ::set_${kind}_delay
  }
  if {$failed} {
    error "constraints not read again with the budget references: $message"
  }
  uplevel #0 $parasitics
}

# early and late clock arrival at a register's clock pin, in ps from the clock's edge
proc clock_window {pin clock corner} {
  with_output_to_variable report [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $report]
  if {$at < 0 || [scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no clock arrival read at [get_full_name $pin]"
  }
  return [list $early $late]
}

proc budget_delay {kind args} {
  global budget_reference
  set at [lsearch -exact $args -reference_pin]
  set clock_at [lsearch -exact $args -clock]
  set max [expr {"-max" in $args}]
  set min [expr {"-min" in $args}]
  if {$at >= 0 && $clock_at >= 0} {
    if {$max == $min} {
      error "a port budget with a reference register needs -max or -min: $args"
    }
    set key [lindex $args [expr {$clock_at + 1}]],$kind,[expr {$max ? "max" : "min"}]
    if {[info exists budget_reference($key)]} {
      lset args [expr {$at + 1}] $budget_reference($key)
    }
  }
  uplevel 1 [list ::sta::budget_set_${kind}_delay {*}$args]
}

proc timing_ready {} {
  return [expr {[info exists ::env(SDC)] && [file exists $::env(SDC)] && [llength [all_clocks]] > 0}]
}

proc load_stage {name {corners slow}} {
  global results
  read_libraries $corners
  read_db $results/$name.odb
  read_constraints
  router_hooks
}

# settings of the router that are not OpenROAD's, kept with the tools
proc router_hooks {} {
  if {[info exists ::env(ROUTER_HOOKS)] && $::env(ROUTER_HOOKS) ne ""} {
    uplevel #0 [list source $::env(ROUTER_HOOKS)]
  }
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}

# cells without a timing view, which a netlist for timing leaves out
proc physical_cells {} {
  set cells {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
        lappend cells [$master getName]
      }
    }
  }
  return $cells
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc to_microns {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

# bounding box of instances in microns
proc instance_box {inst} {
  set box [$inst getBBox]
  return [list [to_microns [$box xMin]] [to_microns [$box yMin]] [to_microns [$box xMax]] [to_microns [$box yMax]]]
}

proc core_box {} {
  set core [[block] getCoreArea]
  return [list [to_microns [$core xMin]] [to_microns [$core yMin]] [to_microns [$core xMax]] [to_microns [$core yMax]]]
}

# macros and partitions, sorted by name so that bank order follows the netlist
proc block_instances {masters} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# port bits of a bus in index order, or the port itself
proc port_bits {name} {
  set bits {}
  foreach bterm [[block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

proc begin_stage {name} {
  global results stage
  set stage $name
  file mkdir $results
  close [open $results/$name.figures w]
}

proc report_figure {name value} {
  global results level stage
  puts "figure $level $stage $name $value"
  set handle [open $results/$stage.figures a]
  puts $handle "$name $value"
  close $handle
}

# cells without taps, end caps and fill
proc report_cell_figures {} {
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
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![$master isEndCap]
        && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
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
}

# setup at the slow corner and hold at the fast one, where both are loaded
proc report_timing_figures {} {
  report_figure wns_ps [format %.1f [sta::worst_slack -max]]
  report_figure tns_ps [format %.1f [sta::total_negative_slack -max]]
  report_figure failing_endpoints [sta::endpoint_violation_count max]
  report_figure hold_wns_ps [format %.1f [sta::worst_slack -min]]
  report_figure hold_tns_ps [format %.1f [sta::total_negative_slack -min]]
  report_figure hold_failing_endpoints [sta::endpoint_violation_count min]
}

# clock arrival at the registers, at the clock gates of the rtl and at the partitions' clock pins,
# late (slow corner) and early (fast corner)
proc report_clock_figures {} {
  global results stage partition_masters
  set handle [open $results/${stage}_latency.rpt w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set early {}
    set late {}
    set arrivals {}
    foreach pin [all_registers -clock $name -clock_pins] {
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
      lappend arrivals [list [get_full_name $pin] [lindex $late end]]
    }
    if {[llength $late] == 0} {
      continue
    }
    set late_mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    report_figure latency_${name}_ps [format "%.1f %.1f %.1f" [tcl::mathfunc::min {*}$late] $late_mean [tcl::mathfunc::max {*}$late]]
    report_figure early_latency_${name}_ps [format "%.1f %.1f" [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
    puts $handle [format "%-60s %8s %8s %8s" "registers of $name" min mean max]
    puts $handle [format "%-60s %8.1f %8.1f %8.1f" "  late" [tcl::mathfunc::min {*}$late] $late_mean [tcl::mathfunc::max {*}$late]]
    puts $handle [format "%-60s %8.1f %8s %8.1f" "  early" [tcl::mathfunc::min {*}$early] "" [tcl::mathfunc::max {*}$early]]
    set arrivals [lsort -real -index 1 $arrivals]
    foreach entry [concat [lrange $arrivals 0 4] [lrange $arrivals end-4 end]] {
      puts $handle [format "%-60s %8s %8s %8.1f" "  [lindex $entry 0]" "" "" [lindex $entry 1]]
    }
  }
  puts $handle [format "\n%-60s %8s %8s" "clock pin" early late]
  set gate_late {}
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [string match *u_icg [$inst getName]]} {
      set pin_name [$inst getName]/CLK
    } elseif {[lsearch -exact $partition_masters $master] >= 0} {
      set pin_name [$inst getName]/clk
    } else {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    if {[string match ICG* $master]} {
      lappend gate_late $late
    }
    puts $handle [format "%-60s %8.1f %8.1f" $pin_name [get_property $pin arrival_min_rise] $late]
  }
  close $handle
  if {[llength $gate_late] > 0} {
    report_figure gate_latency_ps [format "%.1f %.1f" [tcl::mathfunc::min {*}$gate_late] [tcl::mathfunc::max {*}$gate_late]]
  }
  tee -quiet -file $results/${stage}_skew.rpt report_clock_skew
  tee -quiet -append -file $results/${stage}_skew.rpt {report_clock_skew -hold}
  tee -quiet -append -file $results/${stage}_skew.rpt {report_clock_latency -include_internal_latency}
}

# figures that an earlier stage wrote, by name
proc read_figures {name} {
  global results
  set figures {}
  set handle [open $results/$name.figures]
  foreach line [split [string trim [read $handle]] \n] {
    dict set figures [lindex $line 0] [lrange $line 1 end]
  }
  close $handle
  return $figures
}

# usage and overflow of the last congestion table in a global route's log
proc route_overflow {log} {
  set handle [open $log]
  set text [read $handle]
  close $handle
  set tables [regexp -all -inline {\nTotal\s+\d+\s+\d+\s+([\d.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text]
  if {[llength $tables] == 0} {
    error "no congestion table in $log"
  }
  return [lrange $tables end-1 end]
}

# tie cells, and the buffers and inverters behind them, that drive only the given nets once
# these have lost their loads
proc remove_dead_drivers {nets} {
  set removed 0
  set pending [lsort -unique $nets]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach driver $drivers {
      if {![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set feeding [$input getNet]
          $input disconnect
          lappend pending $feeding
        }
      }
      odb::dbInst_destroy $driver
      incr removed
    }
    odb::dbNet_destroy $net
  }
  return $removed
}
