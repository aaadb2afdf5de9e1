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

# partition pin that a port joins straight, without a register between them
proc partition_pin_position {port axis} {
  global partition_masters
  set net [[[block] findBTerm $port] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $partition_masters [[[$iterm getInst] getMaster] getName]] >= 0} {
      set box [$iterm getBBox]
      if {$axis eq "y"} {
        return [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      return [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  return ""
}

# west and east: demapper ports at the height of the first lane's slot pins, decoder ports at the
# height of the last lane's, so the slot buses enter and leave the die straight
foreach {edge patterns} {west {demap_*} east {decoder_*}} {
  set unjoined {}
  foreach port [ports_matching $patterns taken] {
    set y [partition_pin_position $port y]
    if {$y eq ""} {
      lappend unjoined $port
      continue
    }
    place_pin_row [list $port] $edge M4 $y 0
  }
  if {[llength $unjoined] > 0} {
    spread_pins $unjoined $edge M4 [expr {$core_y_low + 2.0}] [lindex $outline(lane_origins) 0 1]
  }
}

# north: the axi port in the middle of the hub band's edge
set north [ports_matching {axi_ar* axi_aw* axi_w* axi_r* axi_b*} taken]
spread_pins $north north M5 [expr {0.2 * $die_width}] [expr {0.8 * $die_width}]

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
