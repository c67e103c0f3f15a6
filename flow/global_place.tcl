source flow/settings.tcl
read_stage 5_scan_swap

global_placement -timing_driven -routability_driven -density $place_density

save_stage 6_global_place
