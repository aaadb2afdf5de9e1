source [file join [file dirname [info script]] setup.tcl]
begin_stage scan_swap
load_stage floorplan

# every flip-flop becomes the scan flop of the same drive and threshold, with its scan enable on scan_en;
# the scan inputs stay open until the chains are stitched after the first global placement
set db [ord::get_db]
set scan_enable [[block] findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create [block] scan_en]
  [[block] findBTerm scan_en] connect $scan_enable
}
set swapped 0
set unscannable {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isSequential] || [$master isBlock] || [string match SDF* $name] || [string match ICG* $name]} {
    continue
  }
  if {![regexp {^DFF([HL])QNx(\d)(_ASAP7_75t_\w+)$} $name -> edge drive suffix]} {
    lappend unscannable "[$inst getName] $name"
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}${suffix}]
  if {$twin eq "NULL"} {
    lappend unscannable "[$inst getName] $name"
    continue
  }
  # the scan flop has two more pins, so the instance is made anew under the same name
  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create [block] $twin $inst_name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
# synthesis leaves the test pins of the clock gates it inferred on a tie, which would keep them
# closed in shift mode
set gates 0
set tie_nets {}
foreach inst [[block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test [$inst findITerm SE]
  set net [$test getNet]
  if {$net ne $scan_enable} {
    if {$net ne "NULL"} {
      lappend tie_nets $net
      $test disconnect
    }
    $test connect $scan_enable
    incr gates
  }
}
remove_dead_drivers $tie_nets

report_figure scan_flops $swapped
report_figure clock_gates_joined $gates
report_figure unscannable_flops [llength $unscannable]
foreach entry [lrange $unscannable 0 20] {
  puts "warning: no scan twin for $entry"
}

set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && ![$master isEndCap]} {
    set cell_area [expr {$cell_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  }
}
lassign [core_box] x_low y_low x_high y_high
set macro_area 0.0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  }
}
report_figure cell_area_um2 [format %.1f $cell_area]
report_figure utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / (($x_high - $x_low) * ($y_high - $y_low))}]]

save_stage scan_swap
