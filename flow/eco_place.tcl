source flow/settings.tcl
source flow/eco_settings.tcl
read_stage 2_eco_transplant

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set new_cells {}
set start_places [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend new_cells $inst
  } else {
    dict set start_places [$inst getName] [$inst getLocation]
  }
}
puts "eco_place: [llength $new_cells] new cells to place"

# new cells stay in the register block's box, less 1% of stray cells at each side, widened by a margin
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match u_regs.* [$inst getName]] && [$inst isPlaced]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set count [llength $xs]
set margin [expr {round($eco_region_margin * $dbu)}]
set core [$block getCoreArea]
set region_lx [expr {max([$core xMin], [lindex $xs [expr {$count / 100}]] - $margin)}]
set region_ly [expr {max([$core yMin], [lindex $ys [expr {$count / 100}]] - $margin)}]
set region_ux [expr {min([$core xMax], [lindex $xs [expr {$count * 99 / 100}]] + $margin)}]
set region_uy [expr {min([$core yMax], [lindex $ys [expr {$count * 99 / 100}]] + $margin)}]
puts [format "eco_place: region (%.2f %.2f) to (%.2f %.2f) um" {*}[lmap value [list $region_lx $region_ly $region_ux $region_uy] { expr {double($value) / $dbu} }]]

# each new cell starts at the mean of the cells it shares data nets with, new ones once they have a place
proc data_neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {SE SI}
        || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
  }
  return $found
}

proc spot_of {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {![dict exists $::spots $object]} {
    return {}
  }
  dict get $::spots $object
}

set spots [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE"} {
    set box [$inst getBBox]
    dict set spots $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set neighbours [dict create]
foreach inst $new_cells {
  dict set neighbours $inst [data_neighbours $inst]
}
for {set pass 0} {$pass < 4} {incr pass} {
  set next [dict create]
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set known 0
    foreach other [dict get $neighbours $inst] {
      set spot [spot_of $other]
      if {$spot eq ""} continue
      incr sum_x [lindex $spot 0]
      incr sum_y [lindex $spot 1]
      incr known
    }
    if {$known} {
      set x [expr {min(max($sum_x / $known, $region_lx), $region_ux)}]
      set y [expr {min(max($sum_y / $known, $region_ly), $region_uy)}]
      dict set next $inst [list $x $y]
    }
  }
  foreach inst $new_cells {
    if {[dict exists $next $inst]} {
      dict set spots $inst [dict get $next $inst]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $spots $inst]} {
    dict set spots $inst [list [expr {($region_lx + $region_ux) / 2}] [expr {($region_ly + $region_uy) / 2}]]
  }
}

# fill and decap cells make room only beside each new cell's start, in its own row, and the finish stage fills again
set fill_removed [eco_clear_fill [lmap inst $new_cells { dict get $spots $inst }] [lmap inst $new_cells { [$inst getMaster] getWidth }] start_places]
puts "eco_place: $fill_removed fill and decap cells removed"

foreach inst $new_cells {
  lassign [dict get $spots $inst] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# only the new cells move: every start cell is locked while they are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_places [$inst getName]]} {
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
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend moved "$name removed"
  } elseif {[$inst getLocation] ne $place} {
    lappend moved "$name moved from $place to [$inst getLocation]"
  }
}
set total 0.0
set worst 0.0
foreach inst $new_cells {
  lassign [dict get $spots $inst] x y
  set box [$inst getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
  set total [expr {$total + $distance}]
  set worst [expr {max($worst, $distance)}]
}
set lines [list [format "%d new cells placed, %d fill and decap cells removed, %d start cells moved" \
  [llength $new_cells] $fill_removed [llength $moved]]]
lappend lines [format "legalization moved the new cells by %.2f um on average, %.2f um at most (Manhattan)" \
  [expr {$total / max([llength $new_cells], 1)}] $worst]
lappend lines {*}$moved
eco_report 3_eco_place.rpt $lines
if {[llength $moved]} {
  error "eco_place: [llength $moved] start cells moved"
}

save_stage 3_eco_place
