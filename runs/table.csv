run,stage,wns_core_ps,tns_core_ps,wns_fab_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,slvt_pct,record
grid_misaligned,grid,,,,,,,,,0.0,grid_windows.rst
grid_with_m8,grid,,,,,,,,,0.0,grid_windows.rst
place_scan_ports,place,56.0,0.0,,,,,,,0.0,early_scan_crossing.rst
place_1,place,41.6,0.0,429.6,,0,,12669,51.4,0.0,first_placement.rst
place_1_rotated_macro,trial route,,,,,,,,,0.0,pin_access.rst
route_1,signoff timing,43.0,0.0,,-27.7,0,0,13230,,0.0,first_route.rst
route_2,signoff timing,46.2,0.0,,6.1,0,0,13151,53.1,0.0,first_route.rst
route_3,signoff timing and decks,27.6,0.0,,5.4,0,0,13191,,0.0,wells_and_equivalence.rst
signoff_1,full sign-off,27.6,0.0,,5.4,0,0,13191,52.8,0.0,signoff_1.rst
grid_stack_columns,grid,,,,,,,,,0.0,power_grid.rst
route_4,signoff timing and ir,42.0,0.0,,6.3,0,0,13166,52.7,0.0,power_grid.rst
signoff_2,full sign-off,42.0,0.0,,6.3,0,0,13166,53.2,0.0,signoff_2.rst
floor_0,global route,23.0,0.0,,9.0,0,,,53.9,0.0,floorplan_one_unit.rst
floor_1,global route,33.8,0.0,,8.4,0,,,53.8,0.0,floorplan_one_unit.rst
floor_2,global route,24.1,0.0,,7.8,0,,,53.8,0.0,floorplan_one_unit.rst
floor_3,global route,25.8,0.0,,8.8,0,,,53.9,0.0,floorplan_one_unit.rst
floor_3,finish,28.6,0.0,,-5.3,,,11187,53.5,0.0,floorplan_one_unit.rst
signoff_eco_before,signoff timing and routing,36.8,0.0,,4.6,,0,,,0.0,eco_stage.rst
signoff_eco_nomargin,signoff timing and routing,35.4,0.0,,-0.1,,,,,0.0,eco_stage.rst
signoff_eco_margin2,signoff timing and routing,35.4,0.0,,3.0,,0,,,0.0,eco_stage.rst
signoff_eco,signoff timing and routing,35.4,0.0,,4.1,,0,,,0.0,eco_stage.rst
signoff_eco_scratch_before,signoff timing,-73.9,-1010,,-6.9,,,,,0.0,eco_stage.rst
signoff_eco_scratch_margin2,signoff timing and routing,18.2,0.0,,2.4,,0,,,0.0,eco_stage.rst
signoff_eco_scratch,signoff timing,18.3,0.0,,3.5,,,,,0.0,eco_stage.rst
grid_m8_wide,grid,,,,,,,,,0.0,power_grid_m8.rst
grid_m8_on_rail,grid,,,,,,,,,0.0,power_grid_m8.rst
grid_m9_only,ir routing drc and timing,36.8,0.0,,4.6,0,0,,,0.0,power_grid_m8.rst
grid_m8_rows,ir routing drc and timing,33.3,0.0,,4.1,0,0,,,0.0,power_grid_m8.rst
signoff_3,full sign-off,43.7,0.0,,3.9,0,0,11190,54.0,0.0,signoff_3.rst
signoff_4,full sign-off,43.7,0.0,,3.9,0,0,11190,54.0,0.0,signoff_4.rst
release_1,release sign-off,43.7,0.0,,3.9,0,0,11190,54.0,0.0,release_1.rst
eco_signoff_1,ECO sign-off,43.7,0.0,52.4,2.7,0,0,11232,54.1,0.0,eco_signoff_1.rst
eco_views_1,views,43.7,0.0,49.5,2.7,,,,,0.0,eco_views_1.rst
release_1_1,release sign-off,43.7,0.0,52.4,2.7,0,0,11232,54.1,0.0,release_1_1.rst
eco_drc_draws,drc draws,,,,,,0,,,0.0,eco_drc_draws.rst
dual_synthesis,synthesis,,,,,,,10955,46.0,0.0,dual_floorplan.rst
dual_band,global route,36.1,0.0,,8.4,0,,13405,53,0.0,dual_floorplan.rst
dual_band_23,global route,37.4,0.0,,7.7,0,,13280,53,0.0,dual_floorplan.rst
dual_band_keepout,global route,27.1,0.0,,9.1,0,,13417,53,0.0,dual_floorplan.rst
dual_block,global route,20.4,0.0,,10.1,0,,13384,53,0.0,dual_floorplan.rst
dual_block_keepout,global route,16.2,0.0,,8.5,0,,13383,53,0.0,dual_floorplan.rst
dual_signoff_1,sign-off,37.2,0.0,,5.2,0,0,13251,53.3,0.0,dual_signoff_1.rst
dual_bench,bench mutants and proofs at two units,,,,,,,,,,dual_bench.rst
dual_drc_draws,drc draws,,,,,,0,,,0.0,dual_drc_draws.rst
release_2_0,release sign-off,37.2,0.0,,5.2,0,0,13251,53.3,0.0,release_2_0.rst
fast_baseline,release 2.0 timed at 833 ps,-72.8,-22505.8,,,,,13251,53.3,0.0,fast_baseline.rst
fast_trial_1,global route,24.2,0.0,,6.5,0,,13434,53,0.0,fast_trial.rst
fast_trial_1,signoff timing,34.0,0.0,,1.5,0,,,,0.0,fast_trial.rst
fast_trial_2,global route,16.3,0.0,,10.4,0,,,53,0.0,fast_trial.rst
fast_trial_2,signoff timing,22.3,0.0,,1.6,0,,,,0.0,fast_trial.rst
fast_trial_3,global route,18.2,0.0,,8.6,0,,13477,53,0.0,fast_trial.rst
fast_trial_3,signoff timing,21.9,0.0,,3.5,0,,13268,52.8,0.0,fast_trial.rst
dual_proofs_two_unit,proofs at two units,,,,,,,,,,dual_proofs_two_unit.rst
dual_drc_all,drc draws,,,,,,0,,,0.0,dual_drc_all.rst
fast_signoff_1,full sign-off,21.9,0.0,,3.5,0,0,13311,52.9,0.0,fast_signoff_1.rst
fast_drc_draws,drc draws,,,,,,0,,,0.0,fast_drc_draws.rst
release_2_1,release sign-off,21.9,0.0,,3.5,0,0,13311,52.9,0.0,release_2_1.rst
drc_draws_40,drc draws,,,,,,0,,,0.0,drc_draws_40.rst
spare_trial_1,global route,9.2,0.0,,6.5,0,,,,0.0,spare_trial.rst
spare_trial_1,signoff timing,6.0,0.0,,2.5,0,0,13454,,0.0,spare_trial.rst
spare_trial_2,global route,9.1,0.0,,6.3,0,,,,0.0,spare_trial.rst
reset_output,reset to output,,,,,,,,,,reset_output.rst
spare_signoff_1,full sign-off,13.7,0.0,,4.4,0,0,13445,53.3,0.0,spare_signoff_1.rst
metal_trial,metal-only change,,,,,,0,,,0.0,metal_trial.rst
spare_drc_draws,drc draws,,,,,,0,,,0.0,spare_drc_draws.rst
release_2_2,release sign-off,13.7,0.0,,4.4,0,0,13445,53.3,0.0,release_2_2.rst
ready_1_2_first,finish (router),61.9,,,7.1,0,,,,0.0,ready_layouts.rst
ready_1_2_bounds,finish (router),60.3,,,6.3,0,,,,0.0,ready_layouts.rst
ready_1_2_error_term,finish (router),72.6,,,4.6,0,,,,0.0,ready_layouts.rst
ready_1_2_keepout,finish (router),40.3,,,5.4,0,,,,0.0,ready_layouts.rst
ready_2_3_first,finish (router),13.1,,,6.5,0,,,,0.0,ready_layouts.rst
ready_2_3_error_term,finish (router),19.9,,,5.1,0,,,,0.0,ready_layouts.rst
ready_2_3_fabric_flops,finish (router),9.5,,,5.3,0,,,,0.0,ready_layouts.rst
ready_signoff_1,full sign-off,51.8,0.0,,3.2,0,0,11089,53.6,0.0,ready_signoff_1.rst
ready_fast_signoff_1,full sign-off,5.2,0.0,,5.3,0,0,13410,53.2,0.0,ready_fast_signoff_1.rst
clean_signoff_1,full sign-off 1.0,43.7,0.0,,3.9,0,0,11190,,0.0,clean_signoff_1.rst
clean_signoff_1,full sign-off 1.1,43.7,0.0,,2.7,0,0,11232,,0.0,clean_signoff_1.rst
clean_signoff_1,full sign-off 2.0,37.2,0.0,,5.2,0,0,13251,,0.0,clean_signoff_1.rst
clean_signoff_1,full sign-off 2.1,21.9,0.0,,3.5,0,0,13311,,0.0,clean_signoff_1.rst
clean_signoff_1,full sign-off 2.2,13.7,0.0,,4.4,0,0,13445,,0.0,clean_signoff_1.rst
clean_signoff_1,full sign-off 1.2,51.8,0.0,,3.2,0,0,11089,,0.0,clean_signoff_1.rst
clean_signoff_1,full sign-off 2.3,5.2,0.0,,5.3,0,0,13410,,0.0,clean_signoff_1.rst
