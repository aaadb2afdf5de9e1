name,figure,value
hsb_lane,bench_combine_slices,4
hsb_lane,bench_llr_latency_cycles,8
hsb_lane,bench_llrs_per_cycle,15.987
hsb_lane,bench_read_latency_cycles,6
hsb_lane,cell_area_um2,8117.28
hsb_lane,core_area_um2,27377.7
hsb_lane,die_area_um2,28106.5
hsb_lane,excepted_endpoints,0
hsb_lane,exceptions,2
hsb_lane,hold_slack_ns,0.006006
hsb_lane,llrs_per_slice_cycle,3.99675
hsb_lane,period_ns,0.678
hsb_lane,power_mw,78.7951
hsb_lane,setup_slack_ns,0.003789
hsb_lane,synth_cells,34192
hsb_lane,timed_endpoints,56528
hsb_lane,wire_length_um,538380
hsb_page_manager,bench_combine_slices,4
hsb_page_manager,bench_llr_latency_cycles,8
hsb_page_manager,bench_llrs_per_cycle,15.987
hsb_page_manager,bench_read_latency_cycles,6
hsb_page_manager,cell_area_um2,1478.51
hsb_page_manager,core_area_um2,15564.4
hsb_page_manager,die_area_um2,16329.6
hsb_page_manager,excepted_endpoints,0
hsb_page_manager,exceptions,2
hsb_page_manager,hold_slack_ns,0.008252
hsb_page_manager,period_ns,0.678
hsb_page_manager,power_mw,52.1519
hsb_page_manager,setup_slack_ns,0.008586
hsb_page_manager,synth_cells,6931
hsb_page_manager,timed_endpoints,10046
hsb_page_manager,wire_length_um,155554
hsb_top,bench_combine_slices,4
hsb_top,bench_llr_latency_cycles,8
hsb_top,bench_llrs_per_cycle,15.987
hsb_top,bench_read_latency_cycles,6
hsb_top,cell_area_um2,6856.13
hsb_top,core_area_um2,188817
hsb_top,die_area_um2,190814
hsb_top,excepted_endpoints,421
hsb_top,exceptions,20
hsb_top,hold_slack_ns,0.005937
hsb_top,llrs_per_slice_cycle,3.99675
hsb_top,max_delays_ns,14.978
hsb_top,period_ns,0.678
hsb_top,power_mw,407.241
hsb_top,setup_slack_ns,0.002927
hsb_top,synth_cells,25223
hsb_top,timed_endpoints,55276
hsb_top,wire_length_um,807720
