create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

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

# scan chains
set_input_delay {*}$outside -max 5980 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 5980 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# functional ports
# they still launch and capture at the shift clock, with the same share of the period as in func
set functional_in [get_ports {rst_n lane_req_valid lane_req_op lane_req_data lane_prep_ready msg_valid msg_data}]
set functional_out [get_ports {lane_req_ready lane_rsp_valid lane_rsp_data lane_prep_valid lane_prep_desc lane_cancel_valid lane_cancel_desc msg_credit stat_*}]
set_input_delay {*}$outside -max 5980 $functional_in
set_input_delay {*}$outside -min 0 $functional_in
set_output_delay {*}$outside -max 5980 $functional_out
set_output_delay {*}$outside -min 0 $functional_out
