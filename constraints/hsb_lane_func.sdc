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

# west slots
# the slot hop to the neighbour lane is a few um long, and its hold takes 40 ps, which covers the 30 ps
# port-skew window and the 8 ps hold uncertainty. Data is held at the receiving registers, where only a
# wire stands before them; valid and ready are held at the sending register, since at the receiver
# they run through the station's control logic
set_input_delay {*}$outside -max 311 [get_ports {slot_in_valid slot_in_data}]
set_input_delay {*}$outside -min -40 [get_ports slot_in_data]
set_input_delay {*}$outside -min 0 [get_ports slot_in_valid]
set_output_delay {*}$outside -max 311 [get_ports slot_in_ready]
set_output_delay {*}$outside -min -40 [get_ports slot_in_ready]

# east slots
set_input_delay {*}$outside -max 379 [get_ports slot_out_ready]
set_input_delay {*}$outside -min 0 [get_ports slot_out_ready]
set_output_delay {*}$outside -max 379 [get_ports {slot_out_valid slot_out_data}]
set_output_delay {*}$outside -min 0 [get_ports slot_out_data]
set_output_delay {*}$outside -min -40 [get_ports slot_out_valid]

# north: axi read and write
set axi_in [get_ports {axi_ar_ready axi_r_valid axi_r_data axi_r_last axi_r_error axi_w_ready axi_b_valid axi_b_error}]
set axi_out [get_ports {axi_ar_valid axi_ar_addr axi_ar_len axi_w_valid axi_w_addr axi_w_data axi_w_last}]
set_input_delay {*}$outside -max 387 $axi_in
set_input_delay {*}$outside -min 0 $axi_in
set_output_delay {*}$outside -max 387 $axi_out
set_output_delay {*}$outside -min 0 $axi_out

# south: page manager
set pm_in [get_ports {pm_req_ready pm_rsp_valid pm_rsp_data pm_prep_valid pm_prep_desc pm_cancel_valid pm_cancel_desc}]
set pm_out [get_ports {pm_req_valid pm_req_op pm_req_data pm_prep_ready}]
set_input_delay {*}$outside -max 387 $pm_in
set_input_delay {*}$outside -min 0 $pm_in
set_output_delay {*}$outside -max 387 $pm_out
set_output_delay {*}$outside -min 0 $pm_out

# south: registers and reset
set control_in [get_ports {rst_n cfg_enable cfg_width_max cfg_base}]
set status_out [get_ports {stat_block_done stat_unstored stat_axi_error stat_idle}]
set_input_delay {*}$outside -max 387 $control_in
set_input_delay {*}$outside -min 0 $control_in
set_output_delay {*}$outside -max 387 $status_out
set_output_delay {*}$outside -min 0 $status_out

# south: scan chains
# the chains carry no data in this mode and are timed at 10 ns in shift mode, so here they are only kept
# constrained, with a token outside delay of 10 ps
set_input_delay {*}$outside -max 10 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 10 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
