source flow/settings.tcl
read_stage 9_repair_timing {slow fast}

set block [ord::get_db_block]

# macro clock pins
# the SRAMs come off the clock nets while the tree is built and then hang on the register tree, because the tree builder gives them a tree of their own that runs far ahead of the flops
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks $iterm
      $iterm disconnect
    }
  }
}

set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_skew

# leaves of the core clock tree that no clock gate stands behind
proc ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return 0 }
    set input [lindex [lmap term [$driver getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0]
    set net [$input getNet]
  }
  return 0
}

set core_registers [dict create]
foreach cell [all_registers -clock core_clk -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {![[$inst getMaster] isBlock]} {
    dict set core_registers $inst 1
  }
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[dict exists $core_registers [$iterm getInst]]} {
      incr sinks
    }
  }
  if {$driver ne "" && $sinks > 0 && [string match BUF* [[[$driver getInst] getMaster] getName]] && [ungated $net]} {
    set box [[$driver getInst] getBBox]
    lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
# a macro clock pin loads its net like thirty flops, so each macro gets a buffer of its own beside its pins, fed from the net above the nearest leaf
set macro_buffer [[ord::get_db] findMaster $macro_clock_buffer]
set count 0
foreach inst [lsort -unique [lmap iterm $macro_clocks { $iterm getInst }]] {
  set pins [lmap iterm $macro_clocks { expr {[$iterm getInst] eq $inst ? $iterm : [continue]} }]
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
  }
  set parent [[lindex [lmap term [$leaf_driver getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0] getNet]

  set buffer [odb::dbInst_create $block $macro_buffer "clock_macro_$count"]
  set net [odb::dbNet_create $block "clock_macro_net_$count"]
  $net setSigType CLOCK
  set step [expr {round(($macro_halo + 1.0) * [$block getDbUnitsPerMicron])}]
  set buffer_x [expr {[$inst getOrient] eq "MY" ? $x + $step : $x - $step - [$macro_buffer getWidth]}]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  puts [format "clock_tree: %s on clock_macro_%d, fed from %s" [$inst getName] $count [$parent getName]]
  set_dont_touch [$buffer getName]
  incr count
}
global_connect
detailed_placement

# timing behind the tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 10_clock_tree
