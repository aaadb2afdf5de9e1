create_clock -name clk -period 678 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 20 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# scan shift off in this mode
set_case_analysis 0 [get_ports scan_en]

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

# clk, north: axi
set_input_delay {*}$core -max 305 [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$core -max 305 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" axi_*]

# clk, west: demappers
set_input_delay {*}$core -max 271 [get_ports -filter "direction == input" demap_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" demap_*]
set_output_delay {*}$core -max 271 [get_ports demap_ready]
set_output_delay {*}$core -min 0 [get_ports demap_ready]

# clk, east: decoders
set_input_delay {*}$core -max 339 [get_ports decoder_ready]
set_input_delay {*}$core -min 0 [get_ports decoder_ready]
set_output_delay {*}$core -max 339 [get_ports -filter "direction == output" decoder_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" decoder_*]

# clk, south: feedback messages
set_input_delay {*}$core -max 271 [get_ports {feedback_valid feedback_msg}]
set_input_delay {*}$core -min 0 [get_ports {feedback_valid feedback_msg}]
set_output_delay {*}$core -max 271 [get_ports feedback_ready]
set_output_delay {*}$core -min 0 [get_ports feedback_ready]

# clk, south: scan chains 0 to 23
# the chains carry no data in this mode and are timed at 10 ns in shift mode, so here they are only kept
# constrained, with a token outside delay of 10 ps
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 24} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 10 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 10 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# hclk, south: ahb-lite
set_input_delay {*}$bus -max 1000 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$bus -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$bus -max 1000 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$bus -min 0 [get_ports -filter "direction == output" ahb_*]
# hresetn is released on a rising edge of hclk and clears the bridge's address-phase and handshake registers
# at that edge, so it gets the budget of the other ahb inputs
set_input_delay {*}$bus -max 1000 [get_ports hresetn]
set_input_delay {*}$bus -min 0 [get_ports hresetn]

# hclk, south: scan chain 24
set_input_delay {*}$bus -max 10 [get_ports {scan_in[24]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[24]}]
set_output_delay {*}$bus -max 10 [get_ports {scan_out[24]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[24]}]

# resets
# rst_n asserts at any time and feeds its two-stage synchronizer, so its delay is bounded to one core period
set_max_delay 678 -ignore_clock_latency -from [get_ports rst_n]
# the synchronizer resolves the release of rst_n, so there is no hold check
set_false_path -hold -from [get_ports rst_n]
# rst_n also holds the AXI valids low through a gate, because the memory resets its port with it at once;
# one core period from the pin, less the memory's 305 ps and the 20 ps of uncertainty, leaves 353 ps pin to pin
set_max_delay 678 -from [get_ports rst_n] -to [get_ports {axi_arvalid axi_awvalid axi_wvalid}]
# hresetn asserts at any time at its synchronizer, which resolves it, so that path alone is bounded to one
# hclk period with no hold check
set_max_delay 2000 -ignore_clock_latency -from [get_ports hresetn] -to [get_cells {u_reset_sync.u_ahb_sync.stage1*}]
set_false_path -hold -from [get_ports hresetn] -to [get_cells {u_reset_sync.u_ahb_sync.stage1*}]
# while hresetn is low a gate holds ahb_hreadyout high and ahb_hresp low; with the ahb budget at both pins
# that path would have no time left, so it is bounded to 280 ps pin to pin, the 2,000 ps outside and the
# 20 ps of uncertainty counted in
set_max_delay 2300 -from [get_ports hresetn] -to [get_ports {ahb_hreadyout ahb_hresp}]

# clock crossings
# hclk to clk carries the request level of the four-phase handshake into its synchronizer, and the write flag,
# address, write data and commit level, which are held from the rising request until the acknowledge has fallen
# and are used only once the synchronized request has changed, so one core period bounds them
set_max_delay 678 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# the two clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# clk to hclk carries the acknowledge level into its synchronizer, the read data held from the rising acknowledge
# until the next request, the interrupt and the core's ready, each into a synchronizer or qualified by one, so one
# core period bounds them as well
set_max_delay 678 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# the two clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
