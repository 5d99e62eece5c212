level,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
arda_port,port_synth_e16,synthesis,3,0,,,,10114
arda_port,port_place_e16,global placement,-12.3,-12.3,22.0,0.100,,11618
arda_port,port_synth_e8,synthesis,0,0,,,,8240
arda_port,port_place_e8,global placement,54.5,0,21.5,0.100,,9622
arda_port,port_cts,clock tree,48.8,0,10.0,,,9745
arda_port,port_route,detailed route,42.3,0,9.2,0,0,9780
arda_port,port_eco,eco,42.3,0,14.0,0,0,9834
arda_port,port_signoff_routed,sign-off,51.3,0,8.7,,0,9724
arda_port,port_signoff_eco,sign-off,51.3,0,13.6,,0,9779
arda_mlse,top_synth_e16,synthesis,,,,,,1960
arda_mlse,top_place_1_fence,placement,-141.9,-244.7,,,,2623
arda_mlse,top_place_2_narrow_fence,placement,47.4,0.0,10.3,,,2615
arda_mlse,top_place_3_port_abstract,placement,-537.9,-4307.5,10.3,,,
arda_mlse,top_place_4_scan_pins,placement,10.8,0.0,8.2,,,
arda_mlse,top_place_5_e8,placement,47.7,0.0,8.2,,,4011
arda_mlse,top_place_6_wire_m6m7,placement,48.4,0.0,10.3,,,
arda_mlse,top_cts_5_trunk,clock tree,-166.1,-1008.8,-88.0,,,
arda_mlse,top_repair_5,timing repair,54.9,0.0,6.4,,,
arda_mlse,top_groute_5,global route,59.8,0.0,8.3,0,,
arda_mlse,top_route_1_taper,detailed route,47.1,0.0,2.6,0,0,
arda_mlse,top_route_5,detailed route,53.5,0.0,5.0,0,1,
arda_mlse,top_route_6_wide_trunk,detailed route,,,,,2236,
arda_mlse,top_route_7_wide_0416,detailed route,,,,0,280,
arda_mlse,top_final_8_min_width_200um,final,31.2,0.0,3.3,0,0,
arda_mlse,top_final_9_150um_slvt,final,52.1,0.0,3.7,0,0,
arda_mlse,top_final_10_latest_balance,final,70.8,0.0,1.6,0,0,
arda_mlse,top_final_11_hold_margin,final,116.4,0.0,2.2,0,0,
arda_mlse,top_final_12_scan_chain,final,92.6,0.0,2.7,0,0,
arda_mlse,top_signoff_1,sign-off stopped by memory,,,,0,0,
arda_port,port_signoff_bench_dc3b271,sign-off,68.8,0,14.0,,0,9790
arda_mlse,top_final_13_both_modes,final,98.0,0.0,13.1,0,0,
arda_mlse,top_final_14_port_buffers_kept,final,104.9,0.0,13.7,0,0,
arda_mlse,top_final_15_scan_taps_down,final,104.3,0.0,13.7,0,0,
arda_port,port_signoff_scan_junction_50b0192,sign-off,85.6,0,13.5,,0,9794
arda_mlse,top_final_16_partition_grid_m8_2um,final,109.6,0.0,13.8,,276,
arda_mlse,top_final_17_partition_grid_m8_1u7,final,95.4,0.0,13.2,,1,
arda_mlse,top_final_18_marker_neighbours_moved,final,104.4,0.0,13.4,,0,
arda_mlse,top_signoff_grid_d98fbff,sign-off (ir failed on a stale pending row),85.8,0,11.8,,0,4553
arda_port,release_1_0_port_526c442,sign-off release,85.6,0,13.5,,0,9794
arda_mlse,release_1_0_top_526c442,sign-off release,85.8,0,11.8,,0,4553
arda_port,port_gates_trial_1,clock tree,66.6,0,10.0,,,
arda_port,port_gates_trial_a,clock tree,32.8,0,9.7,,,
arda_port,port_gates_trial_b,clock tree,47.7,0,10.0,,,
arda_port,port_gates_trial_c,clock tree,31.0,0,10.0,,,
arda_port,port_gates_trial_d,clock tree,28.4,0,10.0,,,
arda_port,port_synth_gates_c60b1c0,synthesis,,,,,,6833
arda_port,port_signoff_gates_c60b1c0,sign-off (rtl could not read the gated arrays),40.7,0,13.5,,0,8315
arda_mlse,top_final_new_die,final,73.9,0.0,12.9,,,4556
arda_mlse,top_area_1_wirelength_placement,final,41.2,0.0,12.0,,,4423
arda_mlse,top_area_2_spend_slack,final,88.2,0.0,12.8,,,4390
arda_mlse,top_area_3_no_placer_buffers,final,76.3,0.0,13.7,,,4360
arda_mlse,top_hold_4_rvt_pads,final,8.3,0.0,13.6,,,4441
arda_mlse,top_hold_5_rvt_pads_margin_0,final,9.2,0.0,13.6,,,4464
arda_mlse,top_hold_6_early_request_register,final,67.4,0.0,13.9,,,4443
arda_port,port_signoff_gates_794b9c1,sign-off,90.4,0,13.1,,0,8315
arda_mlse,top_final_794b9c1,final,104.1,0.0,12.9,,,4376
arda_mlse,top_signoff_794b9c1,sign-off,90.5,0,2.1,,0,4376
arda_port,release_1_1_port_b6164bc,sign-off release,90.4,0,13.1,,0,8315
arda_mlse,release_1_1_top_b6164bc,sign-off release,90.5,0,2.1,,0,4376
arda_port,eco_1_2_port_129f682,sign-off,90.4,0,13.1,,0,8362
arda_mlse,eco_1_2_top_129f682,sign-off (DRC failed),76.1,0,2.7,,11,4473
arda_mlse,eco_1_2_top_9a21f4f,sign-off (hold failed),,,-0.7,,0,4473
arda_port,release_1_2_port_a901bd9,sign-off release,90.4,0,13.1,,0,8362
arda_mlse,release_1_2_top_a901bd9,sign-off release,75.1,0,9.0,,0,4473
arda_port,release_1_3_port_synth_a_9879e0c,synthesis,,,,,,7026
arda_port,release_1_3_port_synth_d_2546e15,synthesis,,,,,,6986
arda_port,release_1_3_port_eco_a_9879e0c,eco,71.2,0,14.3,,,
arda_port,release_1_3_port_eco_d_2546e15,eco,68.3,0,13.4,,,
arda_mlse,release_1_3_top_eco_a_9879e0c,eco,87.3,0.0,12.9,,0,
arda_mlse,release_1_3_top_eco_d_2546e15,eco,87.3,0.0,12.9,,0,
arda_port,release_1_3_port_signoff_2546e15,sign-off,72.3,0,13.3,,0,8453
arda_port,release_1_4_port_synth_9125b88,synthesis,,,,,,6939
arda_port,release_1_4_port_eco_cf0d612,eco,80.6,0,10.2,,,
arda_mlse,release_1_4_top_eco_cf0d612,eco,87.3,0.0,12.9,,0,
arda_port,release_1_4_port_signoff_cf0d612,sign-off,47.7,0,13.4,,0,8402
arda_mlse,release_1_4_top_signoff_cf0d612,sign-off,75.1,0,8.9,,0,4477
arda_port,release_1_4_port_signoff_1cf0c9e,sign-off,47.7,0,13.4,,0,8402
arda_mlse,release_1_4_top_signoff_1cf0c9e,sign-off,75.1,0,8.9,,0,4477
arda_port,release_1_4_port_signoff_762a1aa,sign-off,47.7,0,13.4,,0,8402
arda_mlse,release_1_4_top_signoff_762a1aa,sign-off,75.1,0,8.9,,0,4477
