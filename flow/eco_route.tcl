source flow/settings.tcl
source flow/eco_settings.tcl
set ::clock_tree_built 1
read_stage 5_eco_clock {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# nets that the stages before changed lose their wires, and only they are routed again
global_route -start_incremental
set touched [eco_touched $block]
set rerouted 0
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental -verbose

detailed_route -output_drc $build/6_eco_route_drc.rpt
if {[file size $build/6_eco_route_drc.rpt] > 0} {
  error "eco_route: the router left violations, see $build/6_eco_route_drc.rpt"
}

# every net of two pins or more has wires again
set open {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend open [$net getName]
  }
}
# the marks are spent, so a later stage marks only what it changes
foreach net $touched {
  odb::dbProperty_destroy [odb::dbBoolProperty_find $net eco_touched]
}
eco_report 6_eco_route.rpt [list "[llength $touched] nets touched by the ECO, $rerouted had wires and lost them, [llength $open] nets left without wires" {*}$open]
if {[llength $open]} {
  error "eco_route: [llength $open] nets have no wires"
}

save_stage 6_eco_route
