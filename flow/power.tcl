source [file join [file dirname [info script]] setup.tcl]
begin_stage power
load_stage scan_swap

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "hsb_top"} {
  # top: rails and m5/m6 straps in its own rows, m7 over everything, m8 and m9 up to the bump array
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 8.64 -offset 2.16
  # m8 carries the current sideways to the m9 straps, at a quarter of their pitch. The m9 strap
  # pairs are centred on the core, since at a quarter pitch from the west the east edge was 44 um from
  # the nearest pair and dropped most (run r4)
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.32
  lassign [core_box] x_low y_low x_high y_high
  set pairs [expr {int(($x_high - $x_low - 8.0) / $bump_pitch) + 1}]
  set m9_offset [expr {($x_high - $x_low - ($pairs - 1) * $bump_pitch) / 2.0 - 2.1}]
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $bump_pitch -offset $m9_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # the kit's deck wants 45 nm between v6 cuts and 114 nm of pitch between v8 cuts, more than the
  # technology file tells the grid generator
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # partitions: their m6 supply pins join the m7 straps
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [join $partition_masters |] -halo 0
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
} else {
  # partition: rails, m5 and m6 straps, supply pins on m6
  # m5 at twice the top's density: the port buffers in the narrow channels between the srams dropped
  # 1.13% at a pitch of 4.32 um, against 1% allowed
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # srams: their m4 supply bars take m5 straps at twice the core density
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells [join $macro_masters |] -halo 2.0
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}
pdngen -failed_via_report $results/power_failed_vias.rpt

# bump array: one bump of each supply on every m9 strap at the bump pitch, written for the
# drop analysis as its feed points
if {$level eq "hsb_top"} {
  lassign [core_box] x_low y_low x_high y_high
  set bumps [open $results/bumps.txt w]
  set count 0
  foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[[block] findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
          lappend straps [to_microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
        }
      }
    }
    foreach x [lsort -real -unique $straps] {
      for {set y [expr {$y_low + $bump_pitch / 2.0}]} {$y < $y_high} {set y [expr {$y + $bump_pitch}]} {
        puts $bumps [format "%s M9 %.3f %.3f" $net_name $x $y]
        incr count
      }
    }
  }
  close $bumps
  report_figure bumps $count
}

save_stage power
