lassign [core_box] core_x_low core_y_low core_x_high core_y_high
lassign $outline(die_size) die_width die_height

# partitions: four lane columns under the hub band, the page manager across the south centre
set lanes [block_instances hsb_lane]
set page_managers [block_instances hsb_page_manager]
if {[llength $lanes] != 4 || [llength $page_managers] != 1} {
  error "expected 4 lanes and 1 page manager"
}
foreach lane $lanes origin $outline(lane_origins) {
  place_macro -macro_name [$lane getName] -location $origin -orientation R0 -exact
  $lane setPlacementStatus FIRM
}
set page_manager [lindex $page_managers 0]
place_macro -macro_name [$page_manager getName] -location $outline(page_manager_origin) -orientation R0 -exact
$page_manager setPlacementStatus FIRM

# west and east: each demapper port at the height of the first lane's slot pin that carries its bit
# through the edge station, each decoder port at the height of the last lane's, so the slot buses
# enter and leave the die straight. A slot holds {tag, last, first, llr}, with the widths below.
set beat_bits 128
set tag_bits 13
set slot_bits [expr {$beat_bits + 2 + $tag_bits}]

proc slot_pin {port} {
  global beat_bits tag_bits slot_bits
  regexp {^(demap|decoder)_([a-z]+)(?:\[(\d+)\])?$} $port -> side field index
  set direction [expr {$side eq "demap" ? "in" : "out"}]
  switch $field {
    valid - ready { return "slot_${direction}_$field\[$index\]" }
    llr { set bit [expr {$slot_bits * ($index / $beat_bits) + $index % $beat_bits}] }
    first { set bit [expr {$slot_bits * $index + $beat_bits}] }
    last { set bit [expr {$slot_bits * $index + $beat_bits + 1}] }
    tag { set bit [expr {$slot_bits * ($index / $tag_bits) + $beat_bits + 2 + $index % $tag_bits}] }
    default { error "no slot pin for $port" }
  }
  return "slot_${direction}_data\[$bit\]"
}

set lane_order [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $lanes]
# the channels between lanes carry the slot buses from pin to pin; logic that global placement put there was
# hemmed in by the lanes' obstructions up to M6, and detailed route left a short at a lane's edge (run r4)
foreach west [lrange $lane_order 0 end-1] east [lrange $lane_order 1 end] {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  soft_blockage [to_microns [$west_box xMax]] [to_microns [$west_box yMin]] \
    [to_microns [$east_box xMin]] [to_microns [$west_box yMax]]
}

foreach {edge patterns lane} [list west {demap_*} [lindex $lane_order 0] east {decoder_*} [lindex $lane_order end]] {
  foreach port [ports_matching $patterns taken] {
    set iterm [$lane findITerm [slot_pin $port]]
    if {$iterm eq "NULL"} {
      error "[$lane getName] has no pin [slot_pin $port] for $port"
    }
    set box [$iterm getBBox]
    place_pin_row [list $port] $edge M4 [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] 0
  }
}

# north: the axi port in the middle of the hub band's edge. Read and write data alternate bit by bit
# over the middle two fifths of the die, in the order of the lanes' own pins, so that the port
# registers of both directions stand at the centre and each side station between its two lanes;
# addresses and write responses lie west of them, the other read and write signals east
set read_data [ports_matching {axi_rdata} taken]
set write_data [ports_matching {axi_wdata} taken]
if {[llength $read_data] != [llength $write_data]} {
  error "read and write data differ in width"
}
set data_pins {}
foreach read $read_data write $write_data {
  lappend data_pins $read $write
}
spread_pins $data_pins north M5 [expr {0.3 * $die_width}] [expr {0.7 * $die_width}]
spread_pins [ports_matching {axi_ar* axi_aw* axi_b*} taken] north M5 [expr {0.2 * $die_width}] [expr {0.3 * $die_width - 1.0}]
spread_pins [ports_matching {axi_r* axi_w*} taken] north M5 [expr {0.7 * $die_width + 1.0}] [expr {0.8 * $die_width}]

# south: ahb in the west corner, feedback in the east corner, clock, reset and scan under the
# page manager
lassign $outline(page_manager_origin) page_manager_x
set page_manager_end [expr {$page_manager_x + [lindex $outline(page_manager_size) 0]}]
spread_pins [ports_matching {ahb_* hclk hresetn} taken] south M5 [expr {$core_x_low + 2.0}] [expr {$page_manager_x - 2.0}]
spread_pins [ports_matching {feedback_*} taken] south M5 [expr {$page_manager_end + 2.0}] [expr {$core_x_high - 2.0}]
spread_pins [ports_matching {clk rst_n scan_en scan_in scan_out} taken] south M5 [expr {$page_manager_x + 2.0}] [expr {$page_manager_end - 2.0}]

set stray [ports_matching {*} taken]
if {[llength $stray] > 0} {
  error "ports that fit no edge of the top: [lrange $stray 0 20]"
}
