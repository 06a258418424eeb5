run,record,stage,num_cports,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells
synth_16,first_synthesis.rst,synthesis,16,,,,,,7055,43054
place_16,first_synthesis.rst,placement,16,-92.6,-7332.8,21.6,,,,57686
synth_12,first_synthesis.rst,synthesis,12,,,,,,,36501
synth_20,first_synthesis.rst,synthesis,20,,,,,,8165,50569
place_20_whole_fence,register_port_fence.rst,placement,20,-243.6,-23451.1,,0.0962,,,
synth_20b,register_port_fence.rst,synthesis,20,,,,,,7931,49376
place_20_whole_fence_b,register_port_fence.rst,placement,20,-98.4,-3745.3,21.7,0.0941,,,
place_20_clock_side_fence,register_port_fence.rst,placement,20,-68.9,-3062.3,24.5,0.0948,,9737,67244
place_20_scan_en_layers,scan_enable_tree.rst,placement,20,-58.8,-2598.0,24.7,,,9568,64975
synth_20c,placed_timing.rst,synthesis,20,,,,,,7923,49137
place_20_cd01c79_default_layers,scan_enable_tree.rst,placement,20,-103.0,-17342.5,24.1,0.0964,,9675,66128
place_20_cd01c79,placed_timing.rst,placement,20,-158.3,-2463.4,23.2,0.0955,,9531,64197
place_16_ci,placed_timing.rst,placement,16,-63.2,-2189.4,22.0,0.0942,,8284,54538
route_20_first,clock_tree_and_routing.rst,route,20,14.2,0.0,11.8,,0,,
route_20_second,clock_tree_and_routing.rst,route,20,26.1,0.0,2.9,27,0,10438,63668
route_20_sram_buffer,clock_tree_and_routing.rst,route,20,18.5,0.0,2.3,5,0,10354,61740
route_20_rx_two_buffers,clock_tree_and_routing.rst,route,20,21.8,0.0,11.1,1,0,10417,62645
route_20_a029aba_two_buffers,clock_tree_and_routing.rst,route,20,25.8,0.0,13.7,0,0,,
route_20_sram_parent,clock_tree_and_routing.rst,route,20,10.6,0.0,0.8,0,0,10398,62478
route_20_make_signoff,clock_tree_and_routing.rst,route,20,18.1,0.0,1.9,1,0,10306,61553
route_20_rebuild_a,repeatability.rst,route,20,,,,,0,,
route_20_rebuild_b,repeatability.rst,route,20,,,,,0,,
route_20_chased_balance,clock_margins.rst,route,20,,,,,0,,
route_20_bound_25_balance,clock_margins.rst,route,20,,,,,0,,
route_20_bound_12,clock_margins.rst,route,20,1.0,0.0,12.0,,0,,
route_20_a52aa11,clock_margins.rst,route,20,15.7,0.0,14.9,,0,,
signoff_759d20b,signoff_excerpt.txt,signoff,20,15.7,0.0,14.9,0,0,10396.2,62905
grid_earlier_9cacc66,power_grid.rst,route,20,31.9,0.0,11.0,1,0,10394.2,62777
grid_m9_517be8b,power_grid.rst,route,20,25.9,0.0,9.6,16,0,10444.9,63389
grid_m8_collectors_3836279,power_grid.rst,route,20,15.2,0.0,9.8,5,0,10527.5,64489
grid_middle_m8_131ee5d,power_grid.rst,route,20,26.6,0.0,5.5,7,70,10446.3,63634
grid_middle_m8_387a727,power_grid.rst,route,20,15.0,0.0,10.7,7,0,10654.0,66096
signoff_2765554,signoff_excerpt.txt,signoff,20,15.0,0.0,10.7,7,0,10654.0,66096
release_1_0_4c6e83a,release_1_0.rst,signoff,20,15.0,0.0,10.7,7,0,10654.0,66096
eco1_d40314a,eco1.rst,signoff,20,15.0,0.0,10.7,,0,10656.1,66108
release_1_1_4466b6b,release_1_1.rst,signoff,20,15.0,0.0,10.7,,0,10656.1,66108
grade_measure_b0d2851,grade_1300.rst,placement,20,-58.2,,,,,,
grade_attempt1_02568e6,grade_1300.rst,route,20,13.7,0.0,14.7,15,0,,
grade_attempt2_band_region,grade_1300.rst,global route,20,,,,10,,,
grade_attempt3_82b8fd1,grade_1300.rst,route,20,26.5,0.0,12.8,0,0,,
signoff_grade_82b8fd1,grade_1300.rst,signoff,20,28.1,0.0,9.1,0,0,10383.4,62955
release_2_0_ab87567,release_2_0.rst,signoff,20,28.1,0.0,9.1,0,0,10383.4,62955
signoff_lp_6221ef5,power_recovery.rst,signoff,20,24.7,0.0,8.9,0,0,10426.7,62531
release_2_1_6221ef5,release_2_1.rst,signoff,20,24.7,0.0,8.9,0,0,10426.7,62531
signoff_spare_f99cafc,spare_cells.rst,signoff,20,20.1,0.0,14.0,0,0,10500.9,63917
rehearsal_e1194d0,spare_cells.rst,signoff,20,-5.9,-6.7,14.0,0,0,10500.9,63917
rehearsal_600d1dd,spare_cells.rst,signoff,20,1.8,0.0,14.0,0,0,10500.9,63917
release_2_2_d609e23,release_2_2.rst,signoff,20,20.1,0.0,14.0,0,0,10500.9,63917
synth_c16_2b6078b,derivative_c16.rst,synthesis,16,,,,,,6728.4,44710
place_c16_d5379de,derivative_c16.rst,placement,16,-65.9,,,,,,
pass1_c16_b14e536,derivative_c16.rst,signoff,16,20.7,0.0,11.0,0,0,9164.9,54547
pass2_c16_d5379de,derivative_c16.rst,signoff,16,21.8,0.0,13.0,0,0,9273.8,55275
pass3_c16_4f49a5d,derivative_c16.rst,signoff,16,18.8,0.0,11.1,0,0,9187.8,54971
fix1_c16_5842f30,fix1.rst,signoff,16,10.6,0.0,14.1,1,0,9644.6,58551
fix1_2_3_5842f30,fix1.rst,signoff,20,30.5,0.0,13.7,0,0,11084.4,69228
