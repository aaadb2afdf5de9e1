source [file join [file dirname [info script]] setup.tcl]
begin_stage scan_stitch
load_stage global_place

# clock port that a net comes from, through buffers, inverters and clock gates
array set net_root {}
proc clock_root {net} {
  global net_root
  set key [$net getName]
  if {[info exists net_root($key)]} {
    return $net_root($key)
  }
  set net_root($key) ""
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$root ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A} && [$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
        break
      }
    }
  }
  set net_root($key) $root
  return $root
}

proc flop_root {flop} {
  set clock_net [[$flop findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    return ""
  }
  return [clock_root $clock_net]
}

# a synchronizer's first stage samples another clock's register or an asynchronous input, at most a
# few gates away; a chain must not end there
proc samples_other_domain {flop} {
  global async_inputs
  set own [flop_root $flop]
  set pending [list [[$flop findITerm D] getNet]]
  set seen {}
  for {set depth 0} {$depth < 4 && [llength $pending] > 0} {incr depth} {
    set next {}
    foreach net $pending {
      if {$net eq "NULL" || [lsearch -exact $seen [$net getName]] >= 0} {
        continue
      }
      lappend seen [$net getName]
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [lsearch -exact $async_inputs [$bterm getName]] >= 0} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[[$driver getMaster] isSequential] && ![[$driver getMaster] isBlock]} {
          if {[flop_root $driver] ne $own} {
            return 1
          }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set pending $next
  }
  return [string match -nocase *sync*stage1* [$flop getName]]
}

proc output_net {flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$flop getName]_scan"]
    $output connect $net
  }
  return $net
}

# scan flops by clock, rising edge first
array set domain {}
foreach inst [[block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match SDF* $name]} {
    continue
  }
  set root [flop_root $inst]
  lassign [$inst getLocation] x y
  set edge [expr {[string match SDFL* $name] ? 1 : 0}]
  lappend domain($root) [list $inst $x $y $edge]
}
foreach root [array names domain] {
  if {[lsearch -index 1 $scan_chains $root] < 0} {
    error "[llength $domain($root)] scan flops on clock '$root', which has no chain"
  }
}

# order by location: rows of the die, snaking, cut into equal chains of each clock
set report [open $results/scan_chains.txt w]
set tie_nets {}
foreach root [lsort -unique [lmap chain $scan_chains {lindex $chain 1}]] {
  set chains {}
  foreach chain $scan_chains {
    if {[lindex $chain 1] eq $root} {
      lappend chains [lindex $chain 0]
    }
  }
  if {![info exists domain($root)]} {
    error "no scan flops on clock $root"
  }
  set flops $domain($root)
  set count [llength $flops]
  lassign [core_box] x_low y_low x_high y_high
  set band [microns [expr {max(2.16, 4.0 * sqrt(($x_high - $x_low) * ($y_high - $y_low) / $count))}]]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y edge
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $inst $edge $row $along]
  }
  set keyed [lsort -integer -index 3 $keyed]
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set ordered [lmap entry $keyed {lindex $entry 0}]

  set chain_count [llength $chains]
  for {set index 0} {$index < $chain_count} {incr index} {
    set first [expr {$index * $count / $chain_count}]
    set last [expr {($index + 1) * $count / $chain_count - 1}]
    set members [lrange $ordered $first $last]
    # move a synchronizer's first stage away from the end of the chain
    if {[samples_other_domain [lindex $members end]]} {
      for {set swap [expr {[llength $members] - 2}]} {$swap >= 0} {incr swap -1} {
        if {![samples_other_domain [lindex $members $swap]]} {
          set tail [lindex $members end]
          set members [lreplace $members end end [lindex $members $swap]]
          set members [lreplace $members $swap $swap $tail]
          break
        }
      }
    }
    set chain [lindex $chains $index]
    set scan_in [[block] findBTerm "scan_in\[$chain\]"]
    set scan_out [[block] findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan_in\[$chain\] or scan_out\[$chain\] is missing"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [block] "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach flop $members {
      [$flop findITerm SI] connect $net
      set net [output_net $flop]
    }
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      lappend tie_nets $tied
      $scan_out disconnect
    }
    $scan_out connect $net
    puts $report [list $chain $root [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
}
close $report

# the cells that held the scan outputs low until now
set removed [remove_dead_drivers $tie_nets]

set lengths {}
foreach line [split [string trim [read [set handle [open $results/scan_chains.txt]]]] \n] {
  lappend lengths [lindex $line 2]
}
close $handle
report_figure scan_chains [llength $lengths]
report_figure scan_chain_length [list [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
report_figure tie_cells_removed $removed

save_stage scan_stitch
