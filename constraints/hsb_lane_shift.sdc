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

# the sram views are typical only, so their delays carry 10% either way
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_256x34}]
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
set functional_in [get_ports {rst_n axi_ar_ready axi_r_* axi_w_ready axi_b_* pm_req_ready pm_rsp_* pm_prep_valid pm_prep_desc pm_cancel_valid pm_cancel_desc cfg_*}]
set functional_out [get_ports {axi_ar_valid axi_ar_addr axi_ar_len axi_w_valid axi_w_addr axi_w_data axi_w_last pm_req_valid pm_req_op pm_req_data pm_prep_ready stat_*}]
set slot_data_in [get_ports slot_in_data]
set slot_control_in [get_ports {slot_in_valid slot_out_ready}]
set slot_data_out [get_ports slot_out_data]
set slot_control_out [get_ports {slot_in_ready slot_out_valid}]
set_input_delay {*}$outside -max 5980 [concat $functional_in $slot_data_in $slot_control_in]
set_input_delay {*}$outside -min 0 [concat $functional_in $slot_control_in]
set_output_delay {*}$outside -max 5980 [concat $functional_out $slot_data_out $slot_control_out]
set_output_delay {*}$outside -min 0 [concat $functional_out $slot_data_out]

# slot hops keep their hold split as in func, since hold does not follow the period: data at the
# receiving registers, valid and ready at the sending ones
set_input_delay {*}$outside -min -40 $slot_data_in
set_output_delay {*}$outside -min -40 $slot_control_out
