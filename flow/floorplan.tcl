source flow/settings.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $top
read_constraints
set_rc

# core size from the synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $frozen_core_size]} {
  lassign $frozen_core_size core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set core_width [expr {$site_width * round(sqrt($core_area * $aspect_ratio) / $site_width)}]
  set core_height [expr {$row_height * round(sqrt($core_area / $aspect_ratio) / $row_height)}]
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# die, rows and tracks
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
run_hook tracks

set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage 1_floorplan
