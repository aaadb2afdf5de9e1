source [file join [file dirname [info script]] setup.tcl]
set view $::env(VIEW)
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
file mkdir $out $work

# abstract
if {$view eq "lef"} {
  read_db $results/final.odb
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  exit
}

# one corner alone in its session, parasitics and timing view together
read_libraries $view
read_db $results/final.odb

# extraction with the kit's rules at this corner
# the kit's rules hold a single model, so both corners take model 0 and differ only in their liberty
array set extraction_model {slow 0 fast 0}
set rules $platform/rcx_patterns.rules
set handle [open $rules]
set models [regexp -all -inline -line {^DensityModel (\d+)$} [read $handle]]
close $handle
if {[lsearch -exact [lmap {line index} $models {set index}] $extraction_model($view)] < 0} {
  error "$rules has no model $extraction_model($view) for the $view corner"
}
define_process_corner -ext_model_index $extraction_model($view) $view
extract_parasitics -ext_model_file $rules
write_spef $out/${level}_$view.spef

# constraints without their drivers, as for the partitions' own views
set handle [open $::env(SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $handle] \n] {^\s*set_driving_cell\s}]
close $handle
set ::env(SDC) $work/${level}_views_$view.sdc
set handle [open $::env(SDC) w]
puts $handle [join $lines \n]
close $handle
set ::clock_tree_built 1
read_constraints
read_spef $out/${level}_$view.spef

write_timing_model -library_name ${level}_$view -cell_name $level $out/${level}_$view.lib
report_clock_latency
