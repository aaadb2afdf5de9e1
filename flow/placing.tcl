# track offset and pitch of each routing layer, from the kit's track file
array set track_offset {}
array set track_pitch {}
set tracks_file [open $platform/openRoad/make_tracks.tcl]
foreach line [split [read $tracks_file] \n] {
  if {[regexp {^make_tracks\s+(M\d)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)} \
      $line -> layer x_offset x_pitch y_offset y_pitch]} {
    set track_offset($layer,x) $x_offset
    set track_pitch($layer,x) $x_pitch
    set track_offset($layer,y) $y_offset
    set track_pitch($layer,y) $y_pitch
  }
}
close $tracks_file

proc on_track {layer axis value} {
  global track_offset track_pitch
  set offset $track_offset($layer,$axis)
  set pitch $track_pitch($layer,$axis)
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# pins of one edge, in the order given, from first on at a fixed pitch along the edge
proc place_pin_row {ports edge layer first pitch} {
  set die [[block] getDieArea]
  set x_high [to_microns [$die xMax]]
  set y_high [to_microns [$die yMax]]
  set index 0
  foreach port $ports {
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      west  { set location [list 0 [on_track $layer y $along]] }
      east  { set location [list $x_high [on_track $layer y $along]] }
      south { set location [list [on_track $layer x $along] 0] }
      north { set location [list [on_track $layer x $along] $y_high] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# pins spread evenly over a stretch of an edge, on whole tracks
proc spread_pins {ports edge layer low high} {
  global track_pitch
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set axis [expr {$edge eq "west" || $edge eq "east" ? "y" : "x"}]
  set track $track_pitch($layer,$axis)
  set pitch [expr {floor(($high - $low) / $count / $track) * $track}]
  if {$pitch < 2 * $track} {
    error "[llength $ports] pins do not fit on $edge between $low and $high um"
  }
  set first [expr {($low + $high - ($count - 1) * $pitch) / 2.0}]
  place_pin_row $ports $edge $layer $first $pitch
}

# every port must have found its edge
proc check_pins_placed {} {
  set missing {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "ports without an edge: [lrange $missing 0 20]"
  }
}

# port bits that match glob patterns, each once, in pattern then index order
proc ports_matching {patterns {taken_var ""}} {
  if {$taken_var ne ""} {
    upvar $taken_var taken
  }
  set names {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  set result {}
  foreach pattern $patterns {
    set group {}
    foreach name $names {
      regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index
      if {[string match $pattern $base] && ![info exists taken($name)]} {
        set taken($name) 1
        lappend group [list $base [expr {$index eq "" ? 0 : $index}] $name]
      }
    }
    set group [lsort -integer -index 1 $group]
    set group [lsort -dictionary -index 0 $group]
    lappend result {*}[lmap entry $group {lindex $entry 2}]
  }
  return $result
}

# one row of macros across the core: each column is a stack of {instance orientation} pairs,
# "channel" leaves room for the pins of the neighbours and takes a share of the spare width,
# "gap" keeps two backs apart
proc place_macro_row {columns x_low x_high align reference gap} {
  set fixed 0.0
  set channels 0
  foreach column $columns {
    if {$column eq "channel"} {
      incr channels
    } elseif {$column eq "gap"} {
      set fixed [expr {$fixed + $gap}]
    } else {
      set width 0.0
      foreach entry $column {
        set width [expr {max($width, [to_microns [[[lindex $entry 0] getMaster] getWidth]])}]
      }
      set fixed [expr {$fixed + $width}]
    }
  }
  set channel [expr {($x_high - $x_low - $fixed) / max($channels, 1)}]
  if {$channel < $gap} {
    error "macro row needs [format %.1f $fixed] um and has [format %.1f [expr {$x_high - $x_low}]] um"
  }
  set x $x_low
  set placed {}
  foreach column $columns {
    if {$column eq "channel"} {
      set x [expr {$x + $channel}]
      continue
    }
    if {$column eq "gap"} {
      set x [expr {$x + $gap}]
      continue
    }
    set y $reference
    set width 0.0
    foreach entry $column {
      lassign $entry inst orientation
      set master [$inst getMaster]
      set width [expr {max($width, [to_microns [$master getWidth]])}]
      set height [to_microns [$master getHeight]]
      # the sram pins sit on m4 tracks when the macro stands on the 48 nm grid
      if {$align eq "north"} {
        set location_y [expr {floor(($y - $height) / 0.048 + 1e-6) * 0.048}]
        set y [expr {$location_y - $gap}]
      } else {
        set location_y [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
        set y [expr {$location_y + $height + $gap}]
      }
      # east-facing macros keep their pin edge on the right of the column
      set location_x [expr {round($x / 0.054) * 0.054}]
      place_macro -macro_name [$inst getName] -location [list $location_x $location_y] -orientation $orientation -exact
      $inst setPlacementStatus FIRM
      lappend placed $inst
    }
    set x [expr {$x + $width}]
  }
  return $channel
}

# placement blockage that global placement keeps clear and legalization may still use
proc soft_blockage {x_low y_low x_high y_high} {
  set blockage [odb::dbBlockage_create [block] [microns $x_low] [microns $y_low] [microns $x_high] [microns $y_high]]
  $blockage setSoft
  return $blockage
}

# x of the first of the lane's page-manager pins, in the lane's own frame
proc lane_pm_pin_first {count pitch} {
  global outline
  set lane_width [lindex $outline(lane_size) 0]
  return [on_track M5 x [expr {$lane_width / 2.0 - ($count - 1) * $pitch / 2.0}]]
}

# the lane's page-manager ports and the page manager's ports that face them, in pin order
set page_manager_boundary {
  pm_req_valid lane_req_valid
  pm_req_ready lane_req_ready
  pm_req_op lane_req_op
  pm_req_data lane_req_data
  pm_rsp_valid lane_rsp_valid
  pm_rsp_data lane_rsp_data
  pm_prep_valid lane_prep_valid
  pm_prep_ready lane_prep_ready
  pm_prep_desc lane_prep_desc
  pm_cancel_valid lane_cancel_valid
  pm_cancel_desc lane_cancel_desc
}
set boundary_pitch 0.192
