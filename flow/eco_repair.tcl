source flow/settings.tcl
source flow/eco_settings.tcl
set ::clock_tree_built 1
read_stage 6_eco_route {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set pins [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    }
  }
  return $pins
}

read_parasitics $build/7_eco_repair_before.spef
set before [timing_figures]
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators

set old_masters [dict create]
set old_places [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} continue
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
  dict set old_places [$inst getName] [$inst getLocation]
}
set old_pins [net_pins $block]

# room for sizing and buffers beside the ECO's cells
set eco_cells [lmap inst [$block getInsts] { expr {[odb::dbBoolProperty_find $inst eco_added] ne "NULL" ? $inst : [continue]} }]
set fill_removed [eco_clear_fill [lmap inst $eco_cells { center_of $inst }] [lmap inst $eco_cells { [$inst getMaster] getWidth }] old_places]
puts "eco_repair: $fill_removed fill and decap cells removed"

# release cells are held in size and locked in place, so the repair works on the ECO's cells and new buffers
set held {}
set locked {}
foreach inst [$block getInsts] {
  if {[odb::dbBoolProperty_find $inst eco_added] ne "NULL"} continue
  if {$eco_repair_holds_start && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# repair only what sign-off would fail
global_route -start_incremental
set steps {}
if {[dict get $before slew] + [dict get $before capacitance] > 0} {
  repair_design
  lappend steps design
}
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin $eco_setup_margin
  lappend steps setup
}

# as in the release's ECO stage, hold is repaired with 3 ps over the constraints' 8 ps of uncertainty, since sign-off's
# extraction has read hold up to 1.6 ps below this one, and the margin just under zero keeps it to the ends that miss
set_clock_uncertainty -hold 11 [all_clocks]
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin -0.01
  lappend steps hold
}
read_constraints
set_propagated_clock [all_clocks]
foreach inst $held {
  $inst setDoNotTouch 0
}

set added {}
set resized {}
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] in $fill_cells} continue
  if {![dict exists $old_masters $name]} {
    lappend added $inst
  } elseif {[dict get $old_masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } else {
    lappend unchanged $inst
  }
}
set removed [lmap name [dict keys $old_masters] { expr {[$block findInst $name] eq "NULL" ? $name : [continue]} }]

# new and resized cells are legalized, and the release's cells stay where they are
foreach inst $unchanged {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $eco_max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved {}
set start_moved 0
foreach inst [concat $unchanged $resized] {
  if {[$inst getLocation] ne [dict get $old_places [$inst getName]]} {
    lappend moved $inst
    if {[odb::dbBoolProperty_find $inst eco_added] eq "NULL"} {
      incr start_moved
    }
  }
}

# nets whose pins changed or moved lose their wires
foreach {name count} [net_pins $block] {
  if {![dict exists $old_pins $name] || [dict get $old_pins $name] != $count} {
    eco_touch [$block findNet $name]
  }
}
foreach inst [concat $added $resized $moved] {
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
}
set rerouted 0
foreach net [eco_touched $block] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental -verbose
detailed_route -output_drc $build/7_eco_repair_drc.rpt
if {[file size $build/7_eco_repair_drc.rpt] > 0} {
  error "eco_repair: the router left violations, see $build/7_eco_repair_drc.rpt"
}

save_stage 7_eco_repair

# timing after the repair, from the saved wiring
read_parasitics $build/7_eco_repair_after.spef
set after [timing_figures]
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators
report_clock_skew

set lines [list "repairs run: [expr {[llength $steps] ? [join $steps {, }] : {none}}]"]
lappend lines "$fill_removed fill and decap cells removed beside the ECO's cells"
lappend lines [format "%d cells added, %d resized, %d removed, %d moved (%d of the release), %d nets with new wires" \
  [llength $added] [llength $resized] [llength $removed] [llength $moved] $start_moved $rerouted]
lappend lines [format "%-16s %10s %10s" figure before after]
foreach key {setup_slow setup_fast hold_slow hold_fast slew capacitance} {
  lappend lines [format "%-16s %10.2f %10.2f" $key [dict get $before $key] [dict get $after $key]]
}
foreach inst $added {
  lappend lines "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized {
  lappend lines "resized [$inst getName] [dict get $old_masters [$inst getName]] to [[$inst getMaster] getName]"
}
foreach name $removed {
  lappend lines "removed $name [dict get $old_masters $name]"
}
foreach inst $moved {
  lappend lines "moved [$inst getName] from [dict get $old_places [$inst getName]] to [$inst getLocation]"
}
eco_report 7_eco_repair.rpt $lines
if {$start_moved} {
  error "eco_repair: $start_moved cells of the release moved"
}
