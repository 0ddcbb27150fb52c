run,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2
place_first,3_place,-57.8,-15715.5,-5.0,,,18839.8
cts_first,4_cts,-96.1,-47095.7,6.0,,,19387.6
cts_sram_buffers,4_cts,-92.2,-38685.5,6.2,,,19543.4
grt_first,5_1_grt,-183.7,-73292.3,-7.3,0,,19616.1
place_pdn_2p7,3_place,-48.7,-10677.0,-3.8,,,18825.4
cts_gate_clones,4_cts,-79.4,-22260.2,8.8,,,19522.0
grt_gate_clones,5_1_grt,-107.2,-45594.3,-9.5,0,,19572.3
lane_timing,3_place,11.9,0.0,-4.2,,,16745.9
lane_timing,4_cts,2.6,0.0,5.9,,,17389.9
lane_timing,5_1_grt,3.5,0.0,8.1,0,,17458.9
route_first,6_final,21.8,0.0,-6.4,0,2,17458.9
route_first_eco1,6_eco,8.2,0.0,-24.7,0,0,17504.1
route_first_eco2,6_eco,-19.4,-21.8,-1.9,0,0,17523.5
clean_1,4_cts,4.6,0.0,9.5,,,17169.7
clean_1,5_1_grt,-0.8,-1.1,6.2,0,,17204.2
clean_1,6_eco,-15.0,-15.0,10.0,0,0,17230.2
clean_2,4_cts,4.6,0.0,9.5,,,17161.0
clean_2,5_1_grt,-2.2,-2.9,3.9,0,,17191.4
clean_2,6_final,-5.7,-5.7,-0.5,0,,17191.4
clean_2,6_eco,16.9,0.0,10.0,0,0,17211.1
release_1_1,4_cts,4.6,0.0,9.5,,,17161.0
release_1_1,5_1_grt,-2.2,-2.9,3.9,0,,17191.4
release_1_1,6_final,-5.7,-5.7,-0.5,0,,17191.4
release_1_1,6_eco,16.9,0.0,10.0,0,0,17211.1
grade_noslvt_flops,3_place,5.2,0.0,-3.9,,,16852.0
grade_noslvt_flops,4_cts,3.7,0.0,9.8,,,17287.8
grade_noslvt_flops,5_1_grt,-9.8,-26.7,3.3,0,,17325.6
grade_run1,3_place,6.0,0.0,-3.8,,,16798.6
grade_run1,4_cts,3.0,0.0,8.7,,,17333.8
grade_run1,5_1_grt,-5.1,-13.8,0.6,0,,17356.7
grade_run1,6_final,-8.4,-8.4,-6.5,0,,17356.7
grade_run1,6_eco,6.7,0.0,5.4,0,0,17392.0
release_1_2_base,6_eco,16.9,0.0,10.0,0,0,17211.1
release_1_2_grade,6_eco,6.7,0.0,5.4,0,0,17392.0
release_1_3_eco1,6_eco,14.0,0.0,8.8,0,0,17217.2
release_1_3_grade_eco1,6_eco,6.7,0.0,4.6,0,0,17398.1
