foreach word $argv {
    set split [string first = $word]
    if {$split < 1} { error "synth.tcl: expected key=value, got '$word'" }
    set option([string range $word 0 $split-1]) [string range $word $split+1 end]
}
foreach key {top out sdc files} {
    if {![info exists option($key)]} { error "synth.tcl: $key= is missing" }
}
foreach {key default} {boxes {} box_libs {} threads 4 ungated {}} {
    if {![info exists option($key)]} { set option($key) $default }
}
set top $option(top)
set out $option(out)
file mkdir $out/synth
set_thread_count $option(threads)

# slow corner, three thresholds
# rvt goes first because the first library sets the units, ps and fF for every standard cell library
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set cell_libs {}
foreach vt {RVT LVT SLVT} {
    lappend cell_libs \
        $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $cell_libs

# macros last
# the sram views are typical only and in ns, so they must never be the first library
set macros {fakeram_256x128 fakeram7_64x256 fakeram7_256x34 fakeram_256x64}
read_liberty [lmap macro $macros { string cat $nldm/$macro.lib }]
foreach view $option(box_libs) {
    read_liberty $view
}

# cells kept out of the netlist
# DFFHQx4 has no scan twin, and scan flops are swapped in after the floorplan. every clock gate but
# ICGx1 is barred so that the inferred gates match the instantiated ones.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQN* SDF* ICG*}
unset_dont_use ICGx1_ASAP7_75t_R

# wires
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
read_lef [lmap macro $macros { string cat $platform/lef/$macro.lef }]
flow_source $platform/setRC.tcl

# registers
# registers keep their names and polarity and are never merged, so that the rtl check pairs each one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[llength $option(ungated)] > 0} {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4 -except $option(ungated)
} else {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4
}

# sources
set sources {}
set list [open $option(files)]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne ""} { lappend sources $line }
}
close $list
set read_options [list -top $top]
foreach box $option(boxes) {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options $sources

read_sdc -read_dir /opt/signoff $option(sdc)

# port budgets count from the mean clock arrival at the registers, so the clocks are ideal here and no
# estimated tree is taken off the outputs
set_clock_latency 0 [all_clocks]

synthesize -stages $out/synth/stages
write_hints $out/synth/hints

write_netlist $out/synth.v
write_register_record $out/synth/registers.tsv
report_results > $out/synth/results.rpt
report_estimate > $out/synth/estimate.rpt
report_cell_usage -flat > $out/synth/cell_usage.rpt
report_check_types > $out/synth/check_types.rpt
report_memories > $out/synth/memories.rpt
report_self_check > $out/synth/self_check.rpt

# cell counts
# buffers and ties are counted apart, as the size check leaves them out
set count(all) 0
foreach name {registers clock_gates buffers ties macros slvt lvt rvt} {
    set count($name) 0
}
set area 0.0
set box_names [concat $macros $option(boxes)]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr count(all)
    if {$master in $box_names} {
        incr count(macros)
        continue
    }
    set area [expr {$area + [get_property $cell area]}]
    switch -glob -- $master {
        *_ASAP7_75t_SL { incr count(slvt) }
        *_ASAP7_75t_L { incr count(lvt) }
        *_ASAP7_75t_R { incr count(rvt) }
    }
    switch -glob -- $master {
        DFF* - SDF* { incr count(registers) }
        ICG* { incr count(clock_gates) }
        BUF* - HB* { incr count(buffers) }
        TIE* { incr count(ties) }
    }
}
set cells [expr {$count(all) - $count(macros)}]
set report [open $out/synth/cells.rpt w]
puts $report [format "%-28s %s" level $top]
puts $report [format "%-28s %d" cells $cells]
puts $report [format "%-28s %d" "cells less buffers, ties" [expr {$cells - $count(buffers) - $count(ties)}]]
puts $report [format "%-28s %d" registers $count(registers)]
puts $report [format "%-28s %d" "clock gates" $count(clock_gates)]
puts $report [format "%-28s %d" buffers $count(buffers)]
puts $report [format "%-28s %d" ties $count(ties)]
puts $report [format "%-28s %d" "macros and partitions" $count(macros)]
foreach vt {slvt lvt rvt} {
    set share [expr {$cells ? 100.0 * $count($vt) / $cells : 0.0}]
    puts $report [format "%-28s %d (%.1f%%)" $vt $count($vt) $share]
}
puts $report [format "%-28s %.1f" "cell area, um2" $area]
close $report
