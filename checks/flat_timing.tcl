set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
sta::set_thread_count $::env(FLAT_THREADS)
file mkdir $out

proc note {words} {
  puts "flat: $words"
}

# libraries of the corner
# the srams have a typical view only, so it stands in at every corner
set platform $::env(FLOW_HOME)/platforms/asap7
array set corner_code {slow SS fast FF}
set code $corner_code($corner)
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_256x34 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
note "libraries $code, srams typical"

# netlists
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design hsb_top

set partition_masters {hsb_lane hsb_page_manager}
set partitions {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in $partition_masters} {
    lappend partitions [get_full_name $cell] $master
  }
}
foreach master $partition_masters {
  note "instances $master [llength [lsearch -all -exact $partitions $master]]"
}

# parasitics
# the top's come first: each partition instance's networks then join the top's at its pins, where the other
# order would leave the boundary nets with the partition's share alone
proc load_parasitics {file {path ""}} {
  if {$file eq "none"} {
    note "parasitics [expr {$path eq "" ? "hsb_top" : $path}] none"
    return
  }
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
  note "parasitics [expr {$path eq "" ? "hsb_top" : $path}] $file"
}
load_parasitics $::env(FLAT_SPEF_hsb_top)
foreach {instance master} $partitions {
  load_parasitics $::env(FLAT_SPEF_$master) $instance
}

# drivers without parasitics
# an unused input port or a cell output left open has no net to annotate, so only drivers with loads count
report_parasitic_annotation -report_unannotated > $out/parasitics.rpt
set counts {unannotated 0 partial 0 unloaded 0}
set section ""
set handle [open $out/parasitics.rpt]
foreach line [split [read $handle] \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {$section eq "partially unannotated"} {
    dict incr counts partial
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    dict incr counts unannotated
  } else {
    dict incr counts unloaded
  }
}
close $handle
dict for {kind count} $counts {
  note "drivers_$kind $count"
}

# constraints
# the sdc measures its port delays from the mean register arrival once this is set
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# clock gates in shift mode
# OpenSTA stops the clock at a kit clock gate whose SE pin is held at 1 by case analysis, because the gate's
# liberty gives its rising clock arc under a condition that the constant then settles, so every gated register
# would go untimed. The constraints want every gate open in this mode, which for timing is the gate with a free
# enable, so each gate's SE pin is held at 0 instead, for which OpenSTA may warn that the value differs from the
# propagated one.
set held {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set pin [get_pins [get_full_name $gate]/SE]
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    lappend held $pin
  }
}
if {[llength $held] > 0} {
  set_case_analysis 0 $held
}
set overridden [llength $held]
note "gate_se_held_at_0 $overridden"

note "clocks $::env(FLAT_CLOCKS)"

# endpoints left without a check, and whatever else check_setup finds
# an endpoint held constant by the mode needs no check, and a path delay from a port without input delay is a
# check of its own that check_setup does not count
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
  > $out/check_setup.rpt
set section ""
set listed {}
set handle [open $out/check_setup.rpt]
foreach line [split [read $handle] \n] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.+?)\.?$} $line -> section]} {
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  if {[string match "unconstrained endpoint*" $section]} {
    lappend listed $name
  } else {
    note "setup_issue $section: $name"
  }
}
close $handle

set pins {}
foreach name $listed {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  lappend pins $pin
}
set timed {}
if {[llength $listed] > 0} {
  foreach end [find_timing_paths -to $pins -path_delay max -group_path_count [llength $pins] -endpoint_path_count 1] {
    dict set timed [get_full_name [[$end vertex] pin]] 1
  }
}
set counts {unconstrained 0 constant 0 path_delay 0}
set handle [open $out/unconstrained.txt w]
foreach name $listed pin $pins {
  if {[dict exists $timed $name]} {
    set kind path_delay
  } elseif {$pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1}} {
    set kind constant
  } else {
    set kind unconstrained
    if {[dict get $counts unconstrained] < 20} {
      note "unconstrained $name"
    }
  }
  dict incr counts $kind
  puts $handle "$kind $name"
}
close $handle
dict for {kind count} $counts {
  note "endpoints_$kind $count"
}

# whole design
foreach {side name} {max setup min hold} {
  note "wns_$name [format %.1f [sta::worst_slack -$side]]"
  note "tns_$name [format %.1f [sta::total_negative_slack -$side]]"
  note "violations_$name [sta::endpoint_violation_count $side]"
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $out/worst.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $out/worst.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded >> $out/worst.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $out/worst.rpt

# paths across a partition boundary
proc owner {name} {
  global partitions
  set head [lindex [split $name /] 0]
  if {[string first / $name] > 0 && [dict exists $partitions $head]} {
    return $head
  }
  return top
}

proc clock_arrival {name} {
  set pin [get_pins $name]
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

set boundary [get_pins [lmap {instance master} $partitions {string cat $instance /*}]]
set handle [open $out/crossing.tsv w]
puts $handle [join {check slack_ps launch_ps capture_ps skew_ps from to startpoint endpoint} \t]
foreach {side name} {max setup min hold} {
  set rows {}
  foreach end [find_timing_paths -through $boundary -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack] {
    set path [$end path]
    set start [[$path start_path] pin]
    set finish [get_full_name [[$end vertex] pin]]

    # the launching register's clock pin follows the startpoint on the path, where a register launches; ideal
    # clocks have no skew to show
    set pins [$path pins]
    set launch_pin [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]
    if {$::clock_tree_built && [$end is_check] && $launch_pin ne "" && [$launch_pin instance] eq [$start instance]} {
      set launch_pin [get_full_name $launch_pin]
      set capture_pin [get_full_name [[$end target_clk_path] pin]]
    } else {
      lassign {- -} launch_pin capture_pin
    }
    set start [get_full_name $start]
    lappend rows [list [sta::time_sta_ui [$end slack]] $launch_pin $capture_pin [owner $start] [owner $finish] \
      $start $finish]
  }

  # clock arrivals once the path ends are no longer used, since a property query may update the search and
  # free them
  # each arrival is taken midway between early and late, so the skew shows the trees and not the derate, and
  # a clock gate that captures is no register
  foreach row $rows {
    lassign $row slack launch_pin capture_pin from to start finish
    if {$launch_pin ne "-" && ![string match ICG* [get_property [get_cells -of_objects [get_pins $capture_pin]] ref_name]]} {
      set launch [clock_arrival $launch_pin]
      set capture [clock_arrival $capture_pin]
      set skew [format %.1f [expr {$capture - $launch}]]
      set launch [format %.1f $launch]
      set capture [format %.1f $capture]
    } else {
      lassign {- - -} launch capture skew
    }
    puts $handle [join [list $name [format %.1f $slack] $launch $capture $skew $from $to $start $finish] \t]
  }
  note "crossing_$name [llength $rows]"
}
close $handle
report_checks -through $boundary -path_delay max -group_path_count 5 -format full_clock_expanded > $out/crossing.rpt
report_checks -through $boundary -path_delay min -group_path_count 5 -format full_clock_expanded >> $out/crossing.rpt
note "done"
