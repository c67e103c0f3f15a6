source flow/settings.tcl
set corner $::env(VIEW_CORNER)
read_libraries $corner
read_def $build/final.def
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  set_rc
  estimate_parasitics -placement
}

report_checks -path_delay max -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 -format json \
  -fields {fanout cap slew} > $::env(CHECK_OUT)
