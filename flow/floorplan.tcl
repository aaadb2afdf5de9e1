source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/placing.tcl
begin_stage floorplan

read_physical
read_libraries
read_verilog $::env(NETLIST)
link_design $level
read_constraints
router_hooks

# outline
switch $level {
  hsb_lane { lassign $outline(lane_size) die_width die_height }
  hsb_page_manager { lassign $outline(page_manager_size) die_width die_height }
  hsb_top { lassign $outline(die_size) die_width die_height }
}
set margin $outline(core_margin)
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# macros, partitions and pins
source $flow_dir/$level/floorplan.tcl
check_pins_placed

# taps and end caps
# rows are cut 2 um around every macro, so that no sliver of rows is left without a tap
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $outline(macro_halo) -halo_width_y $outline(macro_halo)

# figures
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
report_figure die_um [list $die_width $die_height]
report_figure core_area_um2 [format %.1f $core_area]
report_figure cell_area_um2 [format %.1f $cell_area]
report_figure macro_area_um2 [format %.1f $macro_area]
report_figure utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

save_stage floorplan
