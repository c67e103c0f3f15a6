source flow/settings.tcl
read_libraries
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "congestion: the database holds no global route"
}
set core [$block getCoreArea]
set xs [$grid getGridX]
set ys [$grid getGridY]

# the router counts obstructed tracks as used, so tiles under a macro (M1 to M4) or under a bus stripe (M7) are left out
set boxes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name {M2 M3 M4} {
      dict lappend boxes $name [$inst getBBox]
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend boxes [[$box getTechLayer] getName] $box
}

proc blocked {boxes name x y} {
  if {![dict exists $boxes $name]} { return 0 }
  foreach box [dict get $boxes $name] {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return 1 }
  }
  return 0
}

# tiles of the core on the signal layers above M1
set tiles 0
set crowded 0
set overflow 0
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $name]
  set layer_tiles 0
  set layer_crowded 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
    if {$x < [$core xMin] || $x >= [$core xMax]} continue
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
      if {$y < [$core yMin] || $y >= [$core yMax] || [blocked $boxes $name $x $y]} continue
      set capacity [$grid getCapacity $layer $i $j]
      if {$capacity <= 0} continue
      set usage [$grid getUsage $layer $i $j]
      incr layer_tiles
      if {$usage > 0.9 * $capacity} { incr layer_crowded }
      if {$usage > $capacity} { incr overflow }
    }
  }
  puts [format "%s: %d of %d tiles above 90%% (%.2f%%)" $name $layer_crowded $layer_tiles [expr {100.0 * $layer_crowded / max($layer_tiles, 1)}]]
  incr tiles $layer_tiles
  incr crowded $layer_crowded
}
set share [expr {100.0 * $crowded / $tiles}]
puts [format "congestion: %d of %d tiles on M2 to M7 above 90%% of capacity (%.2f%%), %d over capacity" $crowded $tiles $share $overflow]
if {$overflow > 0 || $share > 1.0} {
  error "congestion: over the specification's limit of no overflow and 1% of tiles above 90%"
}
