source [file join [file dirname [info script]] setup.tcl]
set view $::env(VIEW)
set source $::env(VIEW_SOURCE)

# abstract
if {$view eq "lef"} {
  read_db $results/$source.odb
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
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
