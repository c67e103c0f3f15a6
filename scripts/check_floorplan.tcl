source flow/settings.tcl
read_libraries
read_db $::env(CHECK_DB)
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc um {value} {
  expr {double($value) / $::dbu}
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
if {[llength $macros] != 10} {
  fail "[llength $macros] macros, 10 expected"
}

# outline and utilization at the floorplan
if {$::env(CHECK_PART) eq "floorplan"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_width [um [$core dx]]
  set core_height [um [$core dy]]
  set utilization [expr {100 * $area / ($core_width * $core_height)}]
  set ratio [expr {$core_width / $core_height}]
  puts [format "utilization %.1f%%, core %.2f x %.2f um, ratio %.3f" $utilization $core_width $core_height $ratio]
  if {abs($utilization - 100 * $target_utilization) > 2} {
    fail [format "utilization %.1f%% is off the target of %.0f%% by more than 2 points" $utilization [expr {100 * $target_utilization}]]
  }
  if {$ratio < 1.3 || $ratio > 1.5} {
    fail [format "core ratio %.3f is not near 1.4:1" $ratio]
  }
  if {$failures} { exit 1 }
  puts "PASS floorplan"
  exit 0
}

# macros unrotated, with their pin edge facing the logic and their keep-outs
set blockages [$block getBlockages]
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fail "macro $name is $orient, only R0 and MY leave its M4 pins reachable"
  }
  set box [$inst getBBox]
  set pin_x [expr {$orient eq "MY" ? [$box xMax] : [$box xMin]}]
  set halo [expr {round($macro_halo * $dbu)}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo &&
        [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
      fail "macro $name has a row [$row getName] inside its halo of $macro_halo um"
      break
    }
  }
  set strip 0
  foreach blockage $blockages {
    set strip_box [$blockage getBBox]
    if {[$blockage getMaxDensity] > 0 && [$strip_box yMin] <= [$box yMin] && [$strip_box yMax] >= [$box yMax] &&
        abs(($orient eq "MY" ? [$strip_box xMin] : [$strip_box xMax]) - $pin_x) <= 2 * $halo} {
      set strip 1
    }
  }
  if {!$strip} {
    fail "macro $name has no low-density strip beside its pin edge"
  }
  set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set facing_out [expr {$orient eq "MY" ? [$box xMax] > [$core xMax] - $halo : [$box xMin] < [$core xMin] + $halo}]
  if {$facing_out} {
    fail "macro $name has its pin edge on the core edge"
  }
}

# pin sides
set sides {sd_* left dec_* right ahb_* top fab_clk top fab_rst_n top core_clk bottom core_rst_n bottom scan_* bottom}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} { set side $edge; break }
  }
  if {$side eq ""} {
    fail "port $name has no side"
    continue
  }
  set placed 0
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set placed 1
      set layer [[$shape getTechLayer] getName]
      if {[scan $layer M%d number] != 1 || $number > 7} {
        fail "port $name is on $layer, above the signal layers"
      }
      switch $side {
        left   { set on_edge [expr {[$shape xMin] == [$die xMin]}] }
        right  { set on_edge [expr {[$shape xMax] == [$die xMax]}] }
        top    { set on_edge [expr {[$shape yMax] == [$die yMax]}] }
        bottom { set on_edge [expr {[$shape yMin] == [$die yMin]}] }
      }
      if {!$on_edge} {
        fail "port $name is not on the $side edge"
      }
    }
  }
  if {!$placed} {
    fail "port $name is not placed"
  }
}

# routing layers
if {[lindex [split $signal_layers -] end] ne "M7"} {
  fail "signals route up to [lindex [split $signal_layers -] end], M7 expected"
}
# supplies: rails on M1 and M2, straps on M8 and M9 only, and both strap layers used
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  set strap_layers {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getWireShapeType] ni {STRIPE FOLLOWPIN RING}} continue
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {M1 M2 M8 M9}} {
        fail "supply [$net getName] has a strap on $layer"
        break
      }
      if {$layer in {M8 M9} && $layer ni $strap_layers} {
        lappend strap_layers $layer
      }
    }
  }
  foreach layer {M8 M9} {
    if {$layer ni $strap_layers} {
      fail "supply [$net getName] has no strap on $layer"
    }
  }
}

# share of M7 tracks kept for the top's buses
set layer [[ord::get_db_tech] findLayer $bus_layer]
set tracks [[$block findTrackGrid $layer] getGridX]
set blocked 0
foreach track $tracks {
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] < $track && [$box xMax] > $track &&
        [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      incr blocked
      break
    }
  }
}
set share [expr {double($blocked) / [llength $tracks]}]
puts [format "M7 tracks kept for buses: %d of %d (%.1f%%)" $blocked [llength $tracks] [expr {100 * $share}]]
if {$share < $bus_share - 0.01} {
  fail [format "only %.1f%% of the M7 tracks are kept for buses" [expr {100 * $share}]]
}

# scan chains, traced from each scan input through buffers and inverters
source scripts/net_trace.tcl

proc reaches_port {net name} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      if {$name in [lmap bterm [$net getBTerms] { $bterm getName }]} { return 1 }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq "" || [[[$iterm getInst] getMaster] isSequential]} continue
        set outputs [lmap term [[$iterm getInst] getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
        if {[llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
          lappend further [[lindex $outputs 0] getNet]
        }
      }
    }
    set nets $further
  }
  return 0
}

set core_flops [dict create]
foreach cell [all_registers -clock core_clk -cells] {
  dict set core_flops [get_full_name $cell] 1
}
set on_chain [dict create]
for {set chain 0} {$chain < $core_chains + $fab_chains} {incr chain} {
  set domain [expr {$chain < $core_chains ? "core" : "fab"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set domains {}
  while {1} {
    set next [next_on_chain $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      fail "chain $chain forks after $length flops"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $on_chain [$inst getName]]} {
      fail "chain $chain meets [$inst getName] a second time"
      break
    }
    dict set on_chain [$inst getName] $chain
    incr length
    lappend domains [expr {[dict exists $core_flops [get_full_name [get_cells [$inst getName]]]] ? "core" : "fab"}]
    set net [[$inst findITerm QN] getNet]
  }
  puts [format "chain %2d %-4s %4d flops" $chain $domain $length]
  if {![reaches_port $net "scan_out\[$chain\]"]} {
    fail "chain $chain does not end on scan_out\[$chain\]"
  }
  if {$length == 0 || $length > $chain_limit} {
    fail "chain $chain holds $length flops, the limit is $chain_limit"
  }
  if {[llength [lsort -unique $domains]] > 1 || ($length && [lindex $domains 0] ne $domain)} {
    fail "chain $chain mixes domains or is not in the $domain domain"
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    fail "scan flop [$inst getName] is on no chain"
  }
}

if {$failures} {
  puts "$failures failures"
  exit 1
}
puts "PASS placement"
