lassign $argv lane_netlist page_manager_netlist output
set platform $::env(FLOW_HOME)/platforms/asap7

set utilization 0.62
set channel 8.0
set logic_band_density 0.70
set macro_halo 2.0
set core_margin 1.08

# hub band: about 950 horizontal wires at the busiest section (R 521, one side's merged W 295,
# AR and AW 130) on M4 and M6 at 65% of their tracks
set hub_wires 950
set hub_track_use 0.65
set hub_band [expr {$hub_wires / ($hub_track_use * (1.0 / 0.048 + 1.0 / 0.064))}]

# grids: x on sites and M5 tracks, y on rows and M4 tracks
set x_grid 0.432
set y_grid 2.16

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_near {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# master sizes
array set master_area {}
array set master_height {}
array set macro_class {}
set lefs [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] [glob $platform/lef/fakeram*.lef]]
foreach lef $lefs {
  set handle [open $lef]
  set master ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
      set master $name
    } elseif {$master ne "" && [regexp {^\s+CLASS\s+BLOCK} $line]} {
      set macro_class($master) 1
    } elseif {$master ne "" && [regexp {^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
      set master_area($master) [expr {$width * $height}]
      set master_height($master) $height
      set master_width($master) $width
    }
  }
  close $handle
}

# flip-flops are counted at the area of their scan twin, which replaces them after the floorplan
proc counted_area {master} {
  global master_area
  if {[regexp {^DFF([HL])QNx(\d)(_ASAP7_75t_\w+)$} $master -> edge drive suffix]} {
    set twin SDF${edge}x${drive}${suffix}
    if {[info exists master_area($twin)]} {
      return $master_area($twin)
    }
  }
  return $master_area($master)
}

proc netlist_areas {netlist} {
  global master_area macro_class master_height master_width
  set cells 0.0
  set cell_count 0
  set macros 0.0
  set macro_list {}
  set handle [open $netlist]
  while {[gets $handle line] >= 0} {
    if {![regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(} $line -> master instance]} {
      continue
    }
    if {![info exists master_area($master)]} {
      continue
    }
    if {[info exists macro_class($master)]} {
      set macros [expr {$macros + $master_area($master)}]
      lappend macro_list $master
    } else {
      set cells [expr {$cells + [counted_area $master]}]
      incr cell_count
    }
  }
  close $handle
  return [list $cells $cell_count $macros $macro_list]
}

foreach {name netlist} [list lane $lane_netlist page_manager $page_manager_netlist] {
  if {![file exists $netlist]} {
    puts stderr "outline: netlist $netlist is missing"
    exit 1
  }
  lassign [netlist_areas $netlist] cells($name) count($name) macros($name) macro_list($name)
  if {$count($name) == 0 || [llength $macro_list($name)] == 0} {
    puts stderr "outline: no cells or no macros found in $netlist"
    exit 1
  }
  set core_area($name) [expr {($cells($name) + $macros($name)) / $utilization}]
}

# page manager: one row of SRAMs along its south edge, logic band above it
set row_height 0.0
set row_width 0.0
foreach master $macro_list(page_manager) {
  set row_height [expr {max($row_height, $master_height($master))}]
  set row_width [expr {$row_width + $master_width($master)}]
}
set pairs [expr {([llength $macro_list(page_manager)] + 1) / 2}]
set row_width [expr {$row_width + $pairs * $channel + ($pairs + 1) * $macro_halo}]
set row_height [expr {$row_height + 2 * $macro_halo}]
set page_manager_width [expr {($core_area(page_manager) - $cells(page_manager) / $logic_band_density) / $row_height}]
set page_manager_width [expr {max($page_manager_width, $row_width)}]
set page_manager_height [expr {$core_area(page_manager) / $page_manager_width}]

# die: four lane columns and five channels across, 2:1; south channel, page manager,
# channel, lanes and hub band up the die
proc height_gap {die_width} {
  global channel core_margin core_area page_manager_height hub_band
  set lane_width [expr {($die_width - 5 * $channel) / 4.0 - 2 * $core_margin}]
  set lane_height [expr {$core_area(lane) / $lane_width}]
  set stack [expr {2 * $channel + $page_manager_height + $lane_height + 4 * $core_margin + $hub_band}]
  return [expr {$die_width / 2.0 - $stack}]
}
set low 200.0
set high 4000.0
for {set step 0} {$step < 100} {incr step} {
  set middle [expr {($low + $high) / 2}]
  if {[height_gap $middle] < 0} {
    set low $middle
  } else {
    set high $middle
  }
}
set die_width $high

# snapped sizes
set lane_width [snap_up [expr {($die_width - 5 * $channel) / 4.0}] $x_grid]
set lane_core_width [expr {$lane_width - 2 * $core_margin}]
set lane_height [snap_up [expr {$core_area(lane) / $lane_core_width + 2 * $core_margin}] $y_grid]
set page_manager_width [snap_up [expr {$page_manager_width + 2 * $core_margin}] $x_grid]
set page_manager_core_width [expr {$page_manager_width - 2 * $core_margin}]
set page_manager_height [snap_up [expr {$core_area(page_manager) / $page_manager_core_width + 2 * $core_margin}] $y_grid]

set page_manager_y [snap_up $channel $y_grid]
set lane_y [snap_up [expr {$page_manager_y + $page_manager_height + $channel}] $y_grid]
set die_height [snap_up [expr {$lane_y + $lane_height + $hub_band}] $y_grid]
set die_width [expr {2 * $die_height}]
set lane_channel [expr {($die_width - 4 * $lane_width) / 5.0}]
set lane_x {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend lane_x [snap_near [expr {$lane_channel + $lane * ($lane_width + $lane_channel)}] $x_grid]
}
set page_manager_x [snap_near [expr {($die_width - $page_manager_width) / 2.0}] $x_grid]

set channel_widths {}
set previous 0.0
foreach x $lane_x {
  lappend channel_widths [format %.3f [expr {$x - $previous}]]
  set previous [expr {$x + $lane_width}]
}
lappend channel_widths [format %.3f [expr {$die_width - $previous}]]
foreach width $channel_widths {
  if {$width > 12.0 || $width < 0.0} {
    puts stderr "outline: channel of $width um is outside 0 to 12 um"
    exit 1
  }
}

set lane_utilization [expr {($cells(lane) + $macros(lane)) / ($lane_core_width * ($lane_height - 2 * $core_margin))}]
set page_manager_utilization [expr {($cells(page_manager) + $macros(page_manager)) / ($page_manager_core_width * ($page_manager_height - 2 * $core_margin))}]

set handle [open $output.tmp w]
puts $handle "# derived from $lane_netlist and $page_manager_netlist"
foreach {variable value} [list \
    core_margin $core_margin channel $channel macro_halo $macro_halo hub_band [format %.2f $hub_band] \
    lane_cell_area [format %.1f $cells(lane)] lane_cells $count(lane) lane_macro_area [format %.1f $macros(lane)] \
    page_manager_cell_area [format %.1f $cells(page_manager)] page_manager_cells $count(page_manager) \
    page_manager_macro_area [format %.1f $macros(page_manager)] \
    lane_size [list [format %.3f $lane_width] [format %.3f $lane_height]] \
    page_manager_size [list [format %.3f $page_manager_width] [format %.3f $page_manager_height]] \
    die_size [list [format %.3f $die_width] [format %.3f $die_height]] \
    lane_origins [lmap x $lane_x {list [format %.3f $x] [format %.3f $lane_y]}] \
    page_manager_origin [list [format %.3f $page_manager_x] [format %.3f $page_manager_y]] \
    channel_widths $channel_widths \
    lane_utilization [format %.4f $lane_utilization] \
    page_manager_utilization [format %.4f $page_manager_utilization]] {
  puts $handle [list set outline($variable) $value]
}
close $handle
file rename -force $output.tmp $output
puts "outline: die [format %.1f $die_width] x [format %.1f $die_height], lane [format %.1f $lane_width] x [format %.1f $lane_height], page manager [format %.1f $page_manager_width] x [format %.1f $page_manager_height], channels $channel_widths"
