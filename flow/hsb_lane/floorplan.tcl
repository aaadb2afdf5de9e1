lassign [core_box] core_x_low core_y_low core_x_high core_y_high
set lane_width [lindex $outline(lane_size) 0]
set gap 2.16

# sram row along the north edge, next to the axi pins
set prefetch [block_instances fakeram_256x128]
set writeback [block_instances fakeram7_64x256]
set header [block_instances fakeram7_256x34]
if {[llength $prefetch] != 4 || [llength $writeback] != 2 || [llength $header] != 1} {
  error "expected 4 prefetch, 2 write-back and 1 header sram"
}

# MY turns the pin edge east: each pair of columns faces one channel
set columns [list \
  [list [list [lindex $prefetch 0] MY]] channel [list [list [lindex $prefetch 1] R0]] gap \
  [list [list [lindex $prefetch 2] MY]] channel [list [list [lindex $prefetch 3] R0]] gap \
  [list [list [lindex $header 0] MY]] channel \
  [list [list [lindex $writeback 0] R0] [list [lindex $writeback 1] R0]]]
set channel [place_macro_row $columns $core_x_low $core_x_high north $core_y_high $gap]
report_figure macro_channel_um [format %.2f $channel]

# the channels are kept from global placement, but repair may still put hold buffers there
set macro_bottom $core_y_high
set boxes [lmap inst [concat $prefetch $header $writeback] {instance_box $inst}]
foreach box $boxes {
  set macro_bottom [expr {min($macro_bottom, [lindex $box 1])}]
}
foreach {left right} {0 1 2 3 4 5} {
  set west [lindex $boxes $left]
  set east [lindex $boxes $right]
  set bottom [expr {max([lindex $west 1], [lindex $east 1])}]
  soft_blockage [lindex $west 2] $bottom [lindex $east 0] $core_y_high
}

# west and east slots, bit-interleaved: bit b of slot s sits at row 4b+s on both edges, so the
# slot shift inside the lane moves a wire by one row and the hop to the next lane runs straight
foreach side {in out} {
  set rows {}
  set data [port_bits slot_${side}_data]
  set slots [llength [port_bits slot_${side}_valid]]
  set width [expr {[llength $data] / $slots}]
  for {set bit 0} {$bit < $width} {incr bit} {
    for {set slot 0} {$slot < $slots} {incr slot} {
      lappend rows [lindex $data [expr {$slot * $width + $bit}]]
    }
  }
  for {set slot 0} {$slot < $slots} {incr slot} {
    lappend rows slot_${side}_valid\[$slot\] slot_${side}_ready\[$slot\]
  }
  set slot_rows($side) $rows
}
set pin_low [expr {$core_y_low + 2.0}]
set pin_high [expr {$macro_bottom - 4.0}]
spread_pins $slot_rows(in) west M4 $pin_low $pin_high
spread_pins $slot_rows(out) east M4 $pin_low $pin_high

# north: axi channels over the sram row, clear of the corners where the top's channels meet the hub band
set north [ports_matching {axi_ar_* axi_r_* axi_w_* axi_b_*} taken]
spread_pins $north north M5 [expr {$core_x_low + 5.0}] [expr {$core_x_high - 5.0}]

# south: the page-manager port in the middle, straight above its group on the page manager
set boundary {}
foreach {lane_port page_manager_port} $page_manager_boundary {
  lappend boundary {*}[port_bits $lane_port]
}
foreach port $boundary {
  set taken($port) 1
}
set first [lane_pm_pin_first [llength $boundary] $boundary_pitch]
place_pin_row $boundary south M5 $first $boundary_pitch
set last [expr {$first + ([llength $boundary] - 1) * $boundary_pitch}]

# registers' fields west of it, clock, reset and scan east of it
set registers [ports_matching {cfg_* stat_*} taken]
set control [ports_matching {clk rst_n scan_en scan_in scan_out} taken]
spread_pins $registers south M5 [expr {$core_x_low + 2.0}] [expr {$first - 2.0}]
spread_pins $control south M5 [expr {$last + 2.0}] [expr {$core_x_high - 2.0}]

foreach port [concat $slot_rows(in) $slot_rows(out)] {
  set taken($port) 1
}
set stray [ports_matching {*} taken]
if {[llength $stray] > 0} {
  error "ports that fit no edge of the lane: [lrange $stray 0 20]"
}
