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

source $::env(OUTLINE)

proc read_libraries {} {
  global platform macro_masters
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]] 0]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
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
}

proc timing_ready {} {
  return [expr {[info exists ::env(SDC)] && [file exists $::env(SDC)] && [llength [all_clocks]] > 0}]
}

proc load_stage {name} {
  global results
  read_libraries
  read_db $results/$name.odb
  read_constraints
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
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
