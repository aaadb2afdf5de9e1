create_clock -name clk -period 678 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift off in this mode
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# the sram view is typical only, so its delays carry 10% either way
set sram_cells [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# the partition's timing views are written without this line, which would add the driver to every arc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# north: lane requests, responses, prepared descriptors and cancels
set lane_in [get_ports {lane_req_valid lane_req_op lane_req_data lane_prep_ready}]
set lane_out [get_ports {lane_req_ready lane_rsp_valid lane_rsp_data lane_prep_valid lane_prep_desc lane_cancel_valid lane_cancel_desc}]
set_input_delay {*}$outside -max 387 $lane_in
set_input_delay {*}$outside -min 0 $lane_in
set_output_delay {*}$outside -max 387 $lane_out
set_output_delay {*}$outside -min 0 $lane_out

# south: messages, status and reset
set south_in [get_ports {rst_n msg_valid msg_data}]
set south_out [get_ports {msg_credit stat_ready stat_free_pages stat_reserved_pages stat_unknown_msg stat_dup_ack}]
set_input_delay {*}$outside -max 387 $south_in
set_input_delay {*}$outside -min 0 $south_in
set_output_delay {*}$outside -max 387 $south_out
set_output_delay {*}$outside -min 0 $south_out

# south: scan chains
# the chains carry no data in this mode and are timed at 10 ns in shift mode, so here they are only kept
# constrained, with a token outside delay of 10 ps
set_input_delay {*}$outside -max 10 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 10 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
