source [file join [file dirname [info script]] setup.tcl]
set view $::env(VIEW)
set source $::env(VIEW_SOURCE)

# abstract
# the top's drop analysis puts a block's current at the middle of each supply pin shape, so a whole m6 strap
# took the page manager's 75 mA in at one column (5.8% at run r4). Each supply strap is written as abutting
# pieces of the m6 strap pitch, so that the current enters along the strap, as the block's grid feeds it.
if {$view eq "lef"} {
  read_db $results/$source.odb
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
  set piece 4.32
  set handle [open $results/$level.lef]
  set lines [split [read $handle] \n]
  close $handle
  set supply 0
  set pieces 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*(PIN|OBS)\M} $line] || [regexp {^\s*END\s+\S} $line]} { set supply 0 }
    if {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} { set supply 1 }
    if {$supply && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      set along [expr {$x2 - $x1 >= $y2 - $y1}]
      lassign [expr {$along ? [list $x1 $x2] : [list $y1 $y2]}] low high
      set count [expr {max(1, round(($high - $low) / $piece))}]
      for {set i 0} {$i < $count} {incr i} {
        set a [format %.3f [expr {$low + ($high - $low) * $i / $count}]]
        set b [format %.3f [expr {$low + ($high - $low) * ($i + 1) / $count}]]
        lappend out [expr {$along ? "${indent}RECT $a $y1 $b $y2 ;" : "${indent}RECT $x1 $a $x2 $b ;"}]
        incr pieces
      }
      continue
    }
    lappend out $line
  }
  if {$pieces == 0} {
    error "no supply pin shapes in $results/$level.lef"
  }
  set handle [open $results/$level.lef w]
  puts -nonewline $handle [join $out \n]
  close $handle
  puts "supply pins: $pieces pieces"
  exit
}

# timing view of one corner, alone in its session: with several corners loaded, every view would
# get the slow clock-to-output
read_libraries $view
read_db $results/$source.odb

# the constraints without their drivers, which the model would count into every arc
set handle [open $::env(SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $handle] \n] {^\s*set_driving_cell\s}]
close $handle
set ::env(SDC) $results/views.sdc
set handle [open $::env(SDC) w]
puts $handle [join $lines \n]
close $handle
set ::clock_tree_built 1
read_constraints

switch $source {
  route - eco { read_spef $results/$source.spef }
  global_route { estimate_parasitics -global_routing }
  default { estimate_parasitics -placement }
}
write_timing_model -library_name ${level}_$view -cell_name $level $results/${level}_$view.lib
report_clock_latency

# the registers' mean clock latency, which the partition's port budgets count from; the top clocks the
# partition's pin earlier by it
set latencies {}
foreach pin [all_registers -clock clk -clock_pins] {
  lappend latencies [get_property $pin arrival_max_rise]
}
set handle [open $results/${level}_$view.latency w]
puts $handle [format %.1f [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
close $handle
