run,rtl,rotators,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,instances,record
place_first,dc1b1e7,1,placement,-11.8,-13.1,15.8,,,12002,73455,place_rotators1.rst
route_leaf,139bf9e,1,detailed route,-5.3,-5.3,-47.6,0,0,,76123,route_rotators1.rst
route_above,139bf9e,1,detailed route,-5.3,-5.3,-46.2,0,0,,75803,route_rotators1.rst
route_margin20,139bf9e,1,detailed route,22.8,0.0,-68.3,0,0,,79509,route_rotators1.rst
synth_rotators1,08b81c4,1,synthesis,-19,,,,,9912,63679,sizing.rst
synth_rotators2,08b81c4,2,synthesis,-19,,,,,10476,67554,sizing.rst
place_rotators1,08b81c4,1,placement,11.9,0.0,-6.3,0,,11449,70075,place_rotators1.rst
place_rotators2,08b81c4,2,placement,23.0,0.0,-6.7,0,,12040,74191,sizing.rst
cts_rotators1,08b81c4,1,clock tree,7.4,0.0,5.1,,,,74760,route_rotators1.rst
route_rotators1,08b81c4,1,detailed route,62.5,0.0,-45.9,0,0,,75988,route_rotators1.rst
route_extracted,08b81c4,1,detailed route,41.2,0.0,4.2,0,0,,75988,eco_rotators1.rst
eco_first,08b81c4,1,hold ECO,41.2,0.0,11.9,0,0,,77008,eco_rotators1.rst
signoff_first,08b81c4,1,sign-off,-416.9,-13960,-79.1,0,13038,12024,77008,grid_rotators1.rst
route_final,08b81c4,1,detailed route,27.8,0.0,8.7,0,0,,76020,signoff_full.rst
eco_final,08b81c4,1,hold ECO,27.8,0.0,12.2,0,0,,77757,signoff_full.rst
signoff_final,08b81c4,1,sign-off,32.8,0.0,12.0,0,0,12087,77757,signoff_full.rst
signoff_pass,08b81c4,1,sign-off,32.8,0.0,12.0,0,0,12087,77757,signoff_pass.rst
make_signoff_clean,08b81c4,1,sign-off,32.8,0.0,12.0,0,0,12087,77757,signoff_pass.rst
place_reset,6d13156,1,placement,18.7,0.0,-6.8,,,11466,70231,reset_retiming.rst
cts_reset,6d13156,1,clock tree,3.7,0.0,5.1,,,11941,74325,reset_retiming.rst
route_reset,6d13156,1,detailed route,23.3,0.0,8.7,0,0,12062,75634,reset_retiming.rst
eco_reset,6d13156,1,hold ECO,23.3,0.0,12.8,0,0,12156,76858,reset_retiming.rst
signoff_reset,6d13156,1,sign-off,30.1,0.0,13.0,0,0,12027,76858,reset_retiming.rst
make_signoff_reset,6d13156,1,sign-off,30.1,0.0,13.0,0,0,12027,76858,reset_retiming.rst
cts_sram_buffer,6d13156,1,clock tree,17.7,0.0,5.1,,,11904,73888,margins.rst
route_sram_buffer,6d13156,1,detailed route,31.1,0.0,7.8,0,0,12053,75283,margins.rst
eco_sram_buffer,6d13156,1,hold ECO,31.0,0.0,12.2,0,0,12153,76595,margins.rst
signoff_sram_buffer,6d13156,1,sign-off,40.6,0.0,11.9,0,0,12023,76595,margins.rst
release_clean,6d13156,1,sign-off,40.6,0.0,11.9,0,0,12023,76595,release_1_0.rst
eco_sat_first,patch draft,1,SAT_UNITS ECO,-39.1,,-181.3,0,,,76704,eco_sat_units.rst
eco_sat_registered,e427259,1,SAT_UNITS ECO,31.0,0.0,10.5,0,,,76679,eco_sat_units.rst
eco_sat_delayed_bin,e427259,1,SAT_UNITS ECO,31.0,0.0,10.3,0,,,76661,eco_sat_units.rst
eco_sat_flag_repair,e427259,1,SAT_UNITS ECO,-67.5,,10.3,0,,,76679,eco_sat_units.rst
eco_sat_flag_buffers,e427259,1,SAT_UNITS ECO,31.0,0.0,11.8,0,,,76672,eco_sat_units.rst
signoff_sat_flag_buffers,e427259,1,sign-off,40.6,0.0,11.7,0,0,12034,76672,eco_sat_units.rst
eco_sat_final,e427259,1,SAT_UNITS ECO,31.0,0.0,7.8,0,,,76673,eco_sat_units.rst
release_1_1_clean,e427259,1,sign-off,40.6,0.0,7.5,0,0,12034,76673,release_1_1.rst
grade_release11_place,67bd286,1,placement at 1 GHz,-158.7,-1063.9,-6.8,,,,,grade_1g.rst
grade_cut1_place,cut 1,1,placement at 1 GHz,-204.5,,,,,,,grade_1g.rst
grade_cut1_high_place,cut 1,1,placement at 1 GHz,-23.7,,,,,,,grade_1g.rst
grade_cut1_margin_place,cut 1,1,placement at 1 GHz,-12.8,,,,,,,grade_1g.rst
grade_cut2_margin_place,22f80d9,1,placement at 1 GHz,-6.5,-6.5,,,,,83327,grade_1g.rst
grade_cut2_high_margin_place,22f80d9,1,placement at 1 GHz,9.6,0.0,-6.7,,,,79060,grade_1g.rst
grade_pass1_route,22f80d9,1,detailed route,-1.8,-2.9,0.8,0,0,,86448,grade_1g.rst
grade_pass1_signoff,22f80d9,1,sign-off,8.9,,-14.9,0,0,13704,,grade_1g.rst
grade_pass2_route,a1f2ad8,1,detailed route,2.1,0.0,-4.9,0,0,,85495,grade_1g.rst
grade_pass2_signoff,a1f2ad8,1,sign-off,2.5,0.0,1.7,0,0,13587,,grade_1g.rst
grade_pass3_signoff,4fca2d6,1,sign-off,2.5,0.0,1.7,0,0,13587,,grade_1g.rst
grade_clean_signoff,ec4d8c0,1,sign-off,2.5,0.0,1.7,0,0,13587,,grade_1g.rst
grade_fourth_signoff,d914a4b,1,sign-off,17.4,0.0,7.9,0,0,13583,,flow_timing_1g.rst
grade_release_signoff,2f20dd6,1,sign-off,17.4,0.0,7.9,0,0,13583,,release_1_2.rst
spares_metal_fix_trial,4bc4224,1,sign-off (frozen and timing),39.0,0.0,12.8,0,0,,,metal_fix_trial.rst
spares_release_signoff,b30fb4c,1,sign-off,39.0,0.0,12.8,0,0,12112,71348,release_1_3.rst
revision1_record_signoff,311d965,1,sign-off,39.0,0.0,12.8,0,0,12112,,release_1_4.rst
revision1_release_signoff,3388de2,1,sign-off,39.0,0.0,12.8,0,0,12112,,release_1_4.rst
release_1_5_first,392e41d,1,sign-off (partial and whole),41.3,0.0,12.1,0,0,12063,,release_1_5.rst
release_1_5_record,ba325f5,1,sign-off,39.9,0.0,12.3,0,0,12024,72326,release_1_5.rst
release_1_6_record,392e41d,1,sign-off,10.2,0.0,12.3,0,0,13698,81996,release_1_6.rst
release_1_5_release_signoff,8dab1d2,1,sign-off,39.9,0.0,12.3,0,0,12024,72326,release_1_5.rst
release_1_6_release_signoff,8dab1d2,1,sign-off,10.2,0.0,12.3,0,0,13698,81996,release_1_5.rst
