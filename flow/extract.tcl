source flow/settings.tcl
set corner $::env(VIEW_CORNER)
read_libraries $corner
read_def $build/final.def
set_rc

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/views/$top.$corner.spef
