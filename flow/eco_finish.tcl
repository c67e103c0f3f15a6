source flow/settings.tcl
source flow/eco_settings.tcl
set ::clock_tree_built 1
read_stage 7_eco_repair {slow fast}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

filler_placement $fill_cells
global_connect
check_placement -verbose

# the database and DEF are written before extraction, which drops the router's patches
check_design
save_stage 8_eco_finish
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

read_parasitics $build/8_eco_finish.spef
set final_timing [timing_figures]
report_clock_skew
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# change report from the stages' own reports
proc report_lines {name} {
  set file [open $::build/$name]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return $lines
}
set transplant [report_lines 2_eco_transplant.rpt]
set place [report_lines 3_eco_place.rpt]
set scan [report_lines 4_eco_scan.rpt]
set clock [report_lines 5_eco_clock.rpt]
set route [report_lines 6_eco_route.rpt]
set repair [report_lines 7_eco_repair.rpt]

set release_timing [dict create]
foreach line $transplant {
  if {[regexp {^release (\S+)\s+(\S+)$} $line -> key value]} {
    dict set release_timing $key $value
  }
}
set count_of {apply {{lines prefix} { llength [lsearch -all -glob $lines "$prefix *"] }}}
regexp {(\d+) fill and decap cells removed, (\d+) start cells moved} [lindex $place 0] -> place_fill place_moved
regexp {(\d+) fill and decap cells removed} [lindex $repair 1] -> repair_fill
regexp {(\d+) moved \((\d+) of the release\), (\d+) nets} [lindex $repair 2] -> repair_moved repair_start_moved repair_nets
regexp {(\d+) nets touched by the ECO} [lindex $route 0] -> route_nets
set lines {}
lappend lines [format "cells added: %d by the transplant (%d new flops), %d by the repair" \
  [{*}$count_of $transplant added] [llength [eco_added_flops $block]] [{*}$count_of $repair added]]
lappend lines [format "cells removed: %d dead gates by the transplant, %d by the repair" \
  [{*}$count_of $transplant removed] [{*}$count_of $repair removed]]
lappend lines [format "cells resized: %d, all of them the ECO's, since the release's cells are held" [{*}$count_of $repair resized]]
lappend lines [format "cells moved: %d of the release in placement, %d in the repair (%d of the ECO's own)" \
  $place_moved $repair_start_moved $repair_moved]
lappend lines [format "fill and decap cells removed: %d for placement, %d for the repair, and the rows filled again" $place_fill $repair_fill]
lappend lines [format "nets rerouted: %d after the transplant, %d after the repair" $route_nets $repair_nets]
lappend lines {*}[lrange $scan 0 1]
lappend lines "clock: [lindex $clock 0]"
lappend lines [format "%-16s %10s %10s" figure release eco]
foreach key {setup_slow setup_fast hold_slow hold_fast slew capacitance} {
  lappend lines [format "%-16s %10.2f %10.2f" $key [dict get $release_timing $key] [dict get $final_timing $key]]
}
eco_report 8_eco_changes.rpt $lines
