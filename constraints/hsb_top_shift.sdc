create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 20 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# scan shift: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# clk, south: scan chains 0 to 23
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 24} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 2000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 2000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# clk, functional ports
# they still launch and capture at the shift clock, with the tester's share of the period
set core_in [get_ports -filter "direction == input" {axi_* demap_* decoder_* feedback_*}]
set core_out [get_ports -filter "direction == output" {axi_* demap_* decoder_* feedback_*}]
set_input_delay {*}$core -max 2000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0 $core_out

# hclk, south: scan chain 24
set_input_delay {*}$bus -max 2000 [get_ports {scan_in[24]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[24]}]
set_output_delay {*}$bus -max 2000 [get_ports {scan_out[24]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[24]}]

# hclk, south: ahb-lite
set_input_delay {*}$bus -max 2000 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$bus -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$bus -max 2000 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$bus -min 0 [get_ports -filter "direction == output" ahb_*]

# resets
# rst_n asserts at any time and feeds only its two-stage synchronizer, so its delay is bounded to one period
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# the synchronizer resolves the release of rst_n, so there is no hold check
set_false_path -hold -from [get_ports rst_n]
# hresetn asserts at any time and feeds its synchronizer and the bridge's ready, so it is bounded to one period
set_max_delay 10000 -ignore_clock_latency -from [get_ports hresetn]
# the synchronizer resolves the release of hresetn, so there is no hold check
set_false_path -hold -from [get_ports hresetn]

# clock crossings
# the shift clocks run from separate tester channels, so the handshake paths keep the bound of one period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# the two clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# the same bound for the acknowledge, read data, interrupt and ready levels back to hclk
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# the two clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
