source flow/settings.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc limit {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# cell mix and utilization
# every cell but the macros and the physical-only ones counts, and a physical cell must not be SLVT
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set cells 0
set slvt_cells 0
set slvt_physical 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in $physical_types} {
    if {[string match *_SL [$master getName]]} {
      incr slvt_physical
    }
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
  set cell_area [expr {$cell_area + $area}]
}
if {$cells == 0} {
  error "check_layout_targets: no standard cells in $::env(CHECK_DB)"
}

# a limit from the environment can only tighten the specification's
set slvt_limit [expr {min([limit SLVT_LIMIT 0.32], 0.32)}]
set slvt_share [expr {double($slvt_cells) / $cells}]
puts [format "SLVT cells: %d of %d (%.2f%%), limit %.0f%%" $slvt_cells $cells [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
if {$slvt_physical} {
  fail "$slvt_physical physical cells are SLVT"
}
if {$slvt_share > $slvt_limit} {
  fail [format "SLVT share %.2f%% is over the specification's %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
}

# the share alone, for the databases of the stages before the final one
if {[info exists ::env(CHECK_PART)] && $::env(CHECK_PART) eq "cells"} {
  exit [expr {$failures > 0}]
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "utilization: %.1f%% (cells %.0f um2, macros %.0f um2, core %.1f x %.1f um)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]

# outline as frozen at the first floorplan
if {[llength $frozen_core_size]} {
  lassign $frozen_core_size frozen_width frozen_height
  if {[$core dx] != round($frozen_width * $dbu) || [$core dy] != round($frozen_height * $dbu)} {
    fail [format "core %.3f x %.3f um is not the frozen outline of %.3f x %.3f um" \
      [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $frozen_width $frozen_height]
  }
}
set die [$block getDieArea]
puts [format "die: %.3f x %.3f um, %.0f um2" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
if {[info exists frozen_die_size]} {
  lassign $frozen_die_size frozen_width frozen_height
  if {[$die dx] != round($frozen_width * $dbu) || [$die dy] != round($frozen_height * $dbu)} {
    fail [format "die %.3f x %.3f um is not the held outline of %.3f x %.3f um" \
      [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $frozen_width $frozen_height]
  }
}

# M7 tracks
set layer [$tech findLayer $bus_layer]
if {[$layer getDirection] ne "VERTICAL"} {
  error "check_layout_targets: $bus_layer is not vertical, the track count assumes it"
}
set grid [$block findTrackGrid $layer]
set tracks [$grid getGridX]
set track_count [llength $tracks]
set first [lindex $tracks 0]
set pitch [expr {[lindex $tracks 1] - $first}]
set half_width [expr {[$layer getWidth] / 2}]
for {set index 0} {$index < $track_count} {incr index} {
  set taken($index) 0
}

proc take {x_min x_max} {
  set low [expr {max(0, int(floor(double($x_min - $::half_width - $::first) / $::pitch)) + 1)}]
  set high [expr {min($::track_count - 1, int(ceil(double($x_max + $::half_width - $::first) / $::pitch)) - 1)}]
  for {set index $low} {$index <= $high} {incr index} {
    incr ::taken($index)
  }
}

# M7 shape of a via, placed at its origin
proc take_via {via x} {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $::layer} {
      take [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]
    }
  }
}

proc free_tracks {} {
  set free 0
  for {set index 0} {$index < $::track_count} {incr index} {
    if {$::taken($index) == 0} { incr free }
  }
  return $free
}

# signal wires and their vias
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set signal_shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      if {[$via getBottomLayer] ne $layer && [$via getTopLayer] ne $layer} continue
      set box [$via getBBox]
      take_via $via [expr {[$shape xMin] - [$box xMin]}]
      incr signal_shapes
    } elseif {[$shape getTechLayer] eq $layer} {
      take [$shape xMin] [$shape xMax]
      incr signal_shapes
    }
  }
}

# pins
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        take [$box xMin] [$box xMax]
      }
    }
  }
}

set free_of_signals [free_tracks]

# supply stacks and straps
set supply_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[$via getBottomLayer] ne $layer && [$via getTopLayer] ne $layer} continue
        take_via $via [lindex [$box getViaXY] 0]
        incr supply_shapes
      } elseif {[$box getTechLayer] eq $layer} {
        take [$box xMin] [$box xMax]
        incr supply_shapes
      }
    }
  }
}

# reserved stripes, as the floorplan obstructs them
set die [$block getDieArea]
set reserved 0
set reserved_taken 0
for {set index 0} {$index < $track_count} {incr index} {
  set x [lindex $tracks $index]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] < $x && [$box xMax] > $x &&
        [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      incr reserved
      if {$taken($index)} {
        incr reserved_taken
        if {$reserved_taken <= 10} {
          puts [format "reserved track at x = %.3f um carries %d shapes" [expr {double($x) / $dbu}] $taken($index)]
        }
      }
      break
    }
  }
}

set free [free_tracks]
set free_limit [limit M7_FREE_LIMIT [expr {1.0 / 3}]]
set free_share [expr {double($free) / $track_count}]
puts "$bus_layer shapes: $signal_shapes of signal nets, $supply_shapes of supply nets"
puts [format "%s tracks free of signal wires: %d of %d (%.2f%%)" $bus_layer $free_of_signals $track_count \
  [expr {100.0 * $free_of_signals / $track_count}]]
puts [format "%s tracks free of all shapes: %d of %d (%.2f%%)" $bus_layer $free $track_count [expr {100 * $free_share}]]
puts [format "%s tracks reserved: %d (%.2f%%), of which %d carry shapes" $bus_layer $reserved \
  [expr {100.0 * $reserved / $track_count}] $reserved_taken]
if {$reserved_taken > 0} {
  fail "$reserved_taken reserved $bus_layer tracks carry wires of the block"
}
if {$free_share < $free_limit - 1e-9} {
  fail [format "%.2f%% of the %s tracks are free, the specification asks for %.2f%%" \
    [expr {100 * $free_share}] $bus_layer [expr {100 * $free_limit}]]
}

if {$failures} {
  puts "$failures failures"
  exit 1
}
puts "PASS layout targets"
