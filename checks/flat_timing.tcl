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

# The top's port budgets count from the mean clock arrival at the top's own registers, as the top is signed
# off and handed over. Read flat, the constraints' reference would take the mean over the partitions'
# registers as well, which are clocked later by design, so a copy of the constraints takes each reference
# over the top's own registers.
proc top_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [list -clock $name]
  }
  set own {}
  dict for {pin corners} $pins {
    if {[string first / [sta::get_full_name [$pin instance]]] >= 0} {
      continue
    }
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $rising $name]} {
      dict set own $pin [dict get $rising $name]
    }
  }
  if {![dict size $own]} {
    error "no register of the top's own on $name"
  }
  set corner [lindex [dict keys $means] 0]
  if {[dict size $means] != 1} {
    error "flat timing loads one corner, found [dict keys $means]"
  }
  set times [lmap {pin corners} $own {dict get $corners $corner}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set ranked [lmap {pin corners} $own {list [expr {abs([dict get $corners $corner] - $mean)}] [sta::get_full_name $pin] $pin}]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  note [format "reference_%s %s, mean of the top's %d registers %.1f ps, of all %d registers %.1f ps" $name $label \
    [dict size $own] [sta::time_sta_ui $mean] [dict size $pins] [sta::time_sta_ui [dict get $means $corner]]]
  return [list -clock $name -reference_pin $pin]
}
set handle [open $::env(FLAT_SDC)]
set text [read $handle]
close $handle
set calls [regsub -all {\mat_mean_arrival\M} $text top_mean_arrival text]
if {$calls == 0} {
  error "$::env(FLAT_SDC) names no at_mean_arrival reference"
}
set handle [open $out/constraints.sdc w]
puts -nonewline $handle $text
close $handle
note "references taken over the top's own registers $calls"
read_sdc $out/constraints.sdc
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

# buses of the top, hop by hop
# a hop is one or more path queries between its stations; its worst setup and hold go to buses.tsv

# objects whose last index lies from low to high
proc index_range {objects low high} {
  set found {}
  foreach object $objects {
    if {[regexp {\[(\d+)\]$} [get_full_name $object] -> index] && $index >= $low && $index <= $high} {
      lappend found $object
    }
  }
  return $found
}

proc bus_registers {args} {
  set found {}
  foreach pattern $args {
    foreach cell [get_cells -quiet $pattern] {
      if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
        lappend found $cell
      }
    }
  }
  if {[llength $found] == 0} {
    error "no register matches $args"
  }
  return $found
}

# data inputs of registers, so that a hop leaves out the scan inputs that chain its registers
proc data_pins {cells} {
  return [get_pins [lmap cell $cells {string cat [get_full_name $cell] /D}]]
}

proc bus_ports {args} {
  set found [get_ports -quiet $args]
  if {[llength $found] == 0} {
    error "no port matches $args"
  }
  return $found
}

proc bus_pins {args} {
  set found [get_pins -quiet $args]
  if {[llength $found] == 0} {
    error "no pin matches $args"
  }
  return $found
}

# valid, ready and data of slot s on a lane's west (in) or east (out) edge
proc slot_pins {lane side slot} {
  set width 143
  set handshake [bus_pins u_lane$lane/slot_${side}_valid* u_lane$lane/slot_${side}_ready*]
  set data [bus_pins u_lane$lane/slot_${side}_data*]
  return [concat [index_range $handshake $slot $slot] \
    [index_range $data [expr {$width * $slot}] [expr {$width * $slot + $width - 1}]]]
}

set bus_hops {}
proc bus_hop {bus name args} {
  global bus_hops
  lappend bus_hops [list $bus $name $args]
}

# axi read data to the lanes
bus_hop axi_read "R pins to port register" \
  [list -from [bus_ports axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast]] [list -to [bus_ports axi_rready]]
bus_hop axi_read "port register to side stations" [list -from [bus_registers u_axi_hub.r_* u_axi_hub.reads_*] \
  -to [data_pins [bus_registers u_axi_hub.u_*_station.r_*]]]
for {set lane 0} {$lane < 4} {incr lane} {
  bus_hop axi_read "side station to lane $lane" [list -through [bus_pins u_lane$lane/axi_r_*]]
}

# write lines, four lanes merging at the north port
for {set lane 0} {$lane < 4} {incr lane} {
  bus_hop axi_write "lane $lane to side station" [list -through [bus_pins u_lane$lane/axi_w_*]]
}
set side_write [bus_registers u_axi_hub.u_*_station.gen_lane*.u_w_station.* u_axi_hub.u_*_station.half_* \
  u_axi_hub.u_*_station.low_sent_q* u_axi_hub.u_*_station.w_turn_q*]
set port_half [bus_registers u_axi_hub.gen_side*.u_half_station.*]
set port_line [bus_registers u_axi_hub.low_* u_axi_hub.line_* u_axi_hub.w_* u_axi_hub.aw_*]
bus_hop axi_write "side station half lines" [list -from $side_write -to [data_pins $side_write]]
bus_hop axi_write "side stations to port half stations" [list -from $side_write -to [data_pins $port_half]] \
  [list -from $port_half -to [data_pins $side_write]]
bus_hop axi_write "line assembly and output register" \
  [list -from [concat $port_half $port_line] -to [data_pins $port_line]] \
  [list -from $port_line -to [data_pins $port_half]]
bus_hop axi_write "output register and AW and W pins" \
  [list -to [bus_ports axi_awvalid axi_awid* axi_awaddr* axi_wvalid axi_wdata*]] \
  [list -from [bus_ports axi_awready axi_wready]]

# read requests
for {set lane 0} {$lane < 4} {incr lane} {
  bus_hop axi_ar "lane $lane to side station" [list -through [bus_pins u_lane$lane/axi_ar_*]]
}
set side_ar [bus_registers u_axi_hub.u_*_station.gen_lane*.u_ar_station.* u_axi_hub.u_*_station.ar_*]
set port_ar [bus_registers u_axi_hub.gen_side*.u_ar_station.*]
set port_ar_out [bus_registers u_axi_hub.u_ar_port.* u_axi_hub.ar_turn_q*]
bus_hop axi_ar "side station merge" [list -from $side_ar -to [data_pins $side_ar]]
bus_hop axi_ar "side stations to port stations" [list -from $side_ar -to [data_pins $port_ar]] \
  [list -from $port_ar -to [data_pins $side_ar]]
bus_hop axi_ar "port stations to AR register" \
  [list -from [concat $port_ar $port_ar_out] -to [data_pins $port_ar_out]] \
  [list -from $port_ar_out -to [data_pins $port_ar]]
bus_hop axi_ar "AR register and pins" [list -to [bus_ports axi_arvalid axi_arid* axi_araddr* axi_arlen*]] \
  [list -from [bus_ports axi_arready]]

# write responses
bus_hop axi_b "B pins to port register" [list -from [bus_ports axi_bvalid axi_bid* axi_bresp*]] \
  [list -to [bus_ports axi_bready]]
bus_hop axi_b "port register to side stations" [list -from [bus_registers u_axi_hub.b_* u_axi_hub.writes_*] \
  -to [data_pins [bus_registers u_axi_hub.u_*_station.b_*]]]
for {set lane 0} {$lane < 4} {incr lane} {
  bus_hop axi_b "side station to lane $lane" [list -through [bus_pins u_lane$lane/axi_b_*]]
}

# llr slots: demapper lane L enters lane 0 on west slot L and moves down a slot at every lane; decoder lane L
# leaves lane L on east slot 3 and reaches the east edge on slot L
for {set lane 0} {$lane < 4} {incr lane} {
  set bus demap_$lane
  bus_hop $bus "pins to west edge station" \
    [list -from [concat [index_range [bus_ports demap_valid* demap_first* demap_last*] $lane $lane] \
      [index_range [bus_ports demap_llr*] [expr {128 * $lane}] [expr {128 * $lane + 127}]] \
      [index_range [bus_ports demap_tag*] [expr {13 * $lane}] [expr {13 * $lane + 12}]]]] \
    [list -to [index_range [bus_ports demap_ready*] $lane $lane]]
  bus_hop $bus "west edge station to lane 0" [list -through [slot_pins 0 in $lane]]
  for {set pass 0} {$pass < $lane} {incr pass} {
    set slot [expr {$lane - $pass - 1}]
    bus_hop $bus "lane $pass to lane [expr {$pass + 1}]" [list -through [slot_pins $pass out $slot]]
  }

  set bus decoder_$lane
  for {set pass $lane} {$pass < 3} {incr pass} {
    set slot [expr {3 - $pass + $lane}]
    bus_hop $bus "lane $pass to lane [expr {$pass + 1}]" [list -through [slot_pins $pass out $slot]]
  }
  bus_hop $bus "lane 3 to east edge station" [list -through [slot_pins 3 out $lane]]
  bus_hop $bus "east edge station to pins" \
    [list -to [concat [index_range [bus_ports decoder_valid* decoder_first* decoder_last*] $lane $lane] \
      [index_range [bus_ports decoder_llr*] [expr {128 * $lane}] [expr {128 * $lane + 127}]] \
      [index_range [bus_ports decoder_tag*] [expr {13 * $lane}] [expr {13 * $lane + 12}]]]] \
    [list -from [index_range [bus_ports decoder_ready*] $lane $lane]]
}

# page manager ports
bus_hop page_manager "requests" [list -through [bus_pins u_lane*/pm_req_*]]
bus_hop page_manager "responses" [list -through [bus_pins u_lane*/pm_rsp_*]]
bus_hop page_manager "prepared descriptors" [list -through [bus_pins u_lane*/pm_prep_*]]

# ack, nack and prepare messages
bus_hop messages "pins to feedback port" [list -from [bus_ports feedback_valid feedback_msg*]] \
  [list -to [bus_ports feedback_ready]]
bus_hop messages "feedback port to page manager" [list -through [bus_pins u_page_manager/msg_*]]

# worst path of each hop, for setup and for hold
# the queries run on one thread and each row is written out at once: on two threads one session of four stopped
# in them with a heap fault (free(): invalid pointer), which a repeat of that session did not show
sta::set_thread_count 1
set handle [open $out/buses.tsv w]
puts $handle "# mode $mode"
puts $handle "# corner $corner"
puts $handle "# clocks $::env(FLAT_CLOCKS)"
puts $handle "# date [clock format [clock seconds] -format {%Y-%m-%d %H:%M:%S} -gmt 1]"
set inputs [concat $::env(FLAT_NETLISTS) $::env(FLAT_SPEF_hsb_top) $::env(FLAT_SPEF_hsb_lane) \
  $::env(FLAT_SPEF_hsb_page_manager) $::env(FLAT_SDC)]
foreach file $inputs {
  if {[file exists $file]} {
    puts $handle "# input $file [file size $file] [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S} -gmt 1]"
  } else {
    puts $handle "# input $file none"
  }
}
puts $handle [join {bus hop check slack_ps startpoint endpoint} \t]
foreach entry $bus_hops {
  lassign $entry bus name queries
  foreach {side check} {max setup min hold} {
    set worst ""
    foreach query $queries {
      foreach end [find_timing_paths {*}$query -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [[[$end path] start_path] pin]] [get_full_name [[$end vertex] pin]]]
        }
      }
    }
    if {$worst eq ""} {
      puts $handle [join [list $bus $name $check none - -] \t]
    } else {
      lassign $worst slack start finish
      puts $handle [join [list $bus $name $check [format %.1f $slack] $start $finish] \t]
    }
    flush $handle
  }
}
close $handle
note "bus_hops [llength $bus_hops]"
note "done"
