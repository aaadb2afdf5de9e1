# netlist of a placed level, with empty modules for its macros and partitions
set_thread_count 1
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [glob $platform/lef/fakeram*.lef] {
  read_lef $lef
}
foreach lef [split [string trim $::env(PARTITION_LEFS)]] {
  read_lef $lef
}
read_def $::env(DEF)
write_verilog $::env(NETLIST)

# ports of every block master from its abstract, buses gathered by name
set stubs [open $::env(STUBS) w]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $masters [$master getName]] < 0} {
    lappend masters [$master getName]
    array unset bits
    array unset kind
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set name [$mterm getName]
      set index ""
      regexp {^(.*)\[(\d+)\]$} $name -> name index
      set kind($name) [string map {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
      lappend bits($name) $index
    }
    puts $stubs "module [$master getName] ("
    set ports {}
    foreach name [lsort [array names bits]] {
      set indices [lsearch -all -inline -not $bits($name) ""]
      if {[llength $indices]} {
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
      } else {
        set range ""
      }
      lappend ports "  $kind($name) $range$name"
    }
    puts $stubs "[join $ports ",\n"]\n);\nendmodule\n"
  }
}
close $stubs
puts "[llength $masters] block masters: $masters"
