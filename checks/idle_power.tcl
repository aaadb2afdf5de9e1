set out $::env(POWER_OUT)
sta::set_thread_count $::env(POWER_THREADS)

proc note {words} {
  puts "power: $words"
}

# typical libraries, with the srams' only view
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_256x34 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# netlists
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design hsb_top

# parasitics
# the top's come first, so that each partition instance's networks join the top's at its pins
foreach {path file} $::env(POWER_PARASITICS) {
  if {$path eq "hsb_top"} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
  note "parasitics $path $file"
}

# clocks and the functional mode's case analysis
# port delays play no part in power, so the sdc need not measure them from the trees
set ::clock_tree_built 0
read_sdc $::env(POWER_SDC)
if {$::env(POWER_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# activity from the simulation, by name
array set annotated {}
array set missing {}
proc annotate {kind name density duty} {
  global annotated missing
  if {$kind eq "port"} {
    set objects [get_ports -quiet $name]
  } else {
    set objects [get_pins -quiet $name]
  }
  if {$objects eq ""} {
    incr missing($kind)
    return
  }
  if {$kind eq "port"} {
    set_power_activity -input_ports $objects -density $density -duty $duty
  } else {
    set_power_activity -pins $objects -density $density -duty $duty
  }
  incr annotated($kind)
}
source $::env(POWER_ACTIVITY)
foreach kind {register port macro gate} {
  note "annotated $kind [expr {[info exists annotated($kind)] ? $annotated($kind) : 0}]"
  note "missing $kind [expr {[info exists missing($kind)] ? $missing($kind) : 0}]"
}
if {$::env(POWER_OVERRIDE) ne ""} {
  source $::env(POWER_OVERRIDE)
  note "override $::env(POWER_OVERRIDE)"
}

# what the design holds
set registers 0
foreach cell [all_registers -edge_triggered] {
  if {![string match fakeram* [get_property $cell ref_name]]} {
    incr registers
  }
}
note "registers $registers"
note "clock_gates [llength [get_cells -hierarchical -filter "ref_name =~ ICG*"]]"
note "macro_outputs [llength [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] \
  -filter "direction == output"]]"
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^h?clk$}]
note "inputs [llength $inputs]"

# power
report_power > $out/power.rpt
report_power -digits 6 -format json > $out/power.json
report_activity_annotation > $out/annotation.rpt
note "done"
