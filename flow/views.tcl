source flow/settings.tcl
set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
read_libraries $corner
read_db $build/final.odb
read_constraints
set_propagated_clock [all_clocks]
set_rc

# the model must not carry the slow library's port driver into every arc, so the inputs get a sharp edge instead
set_input_transition 0 [all_inputs]

set views $build/views
file mkdir $views
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$top.$corner.spef
write_timing_model -library_name ${top}_$corner $views/$top.$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $views/$top.lef
  write_verilog $views/$top.v
}
