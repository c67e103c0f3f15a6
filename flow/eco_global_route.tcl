source flow/settings.tcl
source flow/eco_settings.tcl
set ::clock_tree_built 1
read_stage 8_eco_finish {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# the router takes wired nets as done and counts their wires, which the release's figure of routing demand did not,
# so a copy of the final layout loses its signal wires and is routed globally as a whole, like the release's stage
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -verbose -congestion_report_file $build/9_eco_global_route_congestion.rpt
save_stage 9_eco_global_route
