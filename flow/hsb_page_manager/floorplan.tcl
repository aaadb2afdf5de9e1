lassign [core_box] core_x_low core_y_low core_x_high core_y_high
set gap 2.16

# one row of srams along the south edge, in mirrored pairs whose pins face a shared channel
# that opens north into the logic band under the lanes
set srams [block_instances fakeram_256x64]
if {[llength $srams] != 12} {
  error "expected 12 srams, found [llength $srams]"
}
set columns {}
foreach {west east} $srams {
  if {[llength $columns] > 0} {
    lappend columns gap
  }
  lappend columns [list [list $west MY]] channel [list [list $east R0]]
}
set channel [place_macro_row $columns $core_x_low $core_x_high south $core_y_low $gap]
report_figure macro_channel_um [format %.2f $channel]

# the channels are kept from global placement, but repair may still put hold buffers there
set boxes [lmap inst $srams {instance_box $inst}]
set macro_top $core_y_low
foreach {west east} $boxes {
  set top [expr {min([lindex $west 3], [lindex $east 3])}]
  set macro_top [expr {max($macro_top, [lindex $west 3], [lindex $east 3])}]
  soft_blockage [lindex $west 2] $core_y_low [lindex $east 0] $top
}

# north: one group a lane, straight below the lane's own pins where the page manager reaches them
set groups {}
set lane_count 4
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set group {}
  foreach {lane_port page_manager_port} $page_manager_boundary {
    set bits [port_bits $page_manager_port]
    set width [expr {[llength $bits] / $lane_count}]
    lappend group {*}[lrange $bits [expr {$lane * $width}] [expr {($lane + 1) * $width - 1}]]
  }
  lappend groups $group
}
set group_span [expr {([llength [lindex $groups 0]] - 1) * $boundary_pitch}]
lassign $outline(page_manager_origin) origin_x
set lane_first [lane_pm_pin_first [llength [lindex $groups 0]] $boundary_pitch]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set lane_x [lindex $outline(lane_origins) $lane 0]
  set first [expr {$lane_x + $lane_first - $origin_x}]
  set first [expr {min(max($first, $core_x_low + 2.0), $core_x_high - 2.0 - $group_span)}]
  place_pin_row [lindex $groups $lane] north M5 $first $boundary_pitch
  foreach port [lindex $groups $lane] {
    set taken($port) 1
  }
}

# south: status to the registers in the west corner, messages from the feedback station in the
# east corner, clock, reset and scan between them
set die_width [lindex $outline(page_manager_size) 0]
set third [expr {$die_width / 3.0}]
spread_pins [ports_matching {stat_*} taken] south M5 [expr {$core_x_low + 2.0}] [expr {$third - 1.0}]
spread_pins [ports_matching {clk rst_n scan_en scan_in scan_out} taken] south M5 [expr {$third + 1.0}] [expr {2 * $third - 1.0}]
spread_pins [ports_matching {msg_*} taken] south M5 [expr {2 * $third + 1.0}] [expr {$core_x_high - 2.0}]

set stray [ports_matching {*} taken]
if {[llength $stray] > 0} {
  error "ports that fit no edge of the page manager: [lrange $stray 0 20]"
}
