source flow/settings.tcl
read_stage_as_built 6_global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}

proc center_um {inst} {
  lassign [box_um [$inst getBBox]] lx ly ux uy
  list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]
}

proc inside {x y box} {
  lassign $box lx ly ux uy
  expr {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy}
}

proc quantile {values share} {
  set values [lsort -real $values]
  lindex $values [expr {int(round($share * ([llength $values] - 1)))}]
}

# grid of about the spare pitch over the core, and its half-pitch lattice, by which islands are named
set columns [expr {max(1, round(($core_ux - $core_lx) / $spare_pitch))}]
set grid_rows [expr {max(1, round(($core_uy - $core_ly) / $spare_pitch))}]
set step_x [expr {($core_ux - $core_lx) / $columns / 2}]
set step_y [expr {($core_uy - $core_ly) / $grid_rows / 2}]
puts [format "spares: grid of %d x %d, pitch %.2f x %.2f um" $columns $grid_rows [expr {2 * $step_x}] [expr {2 * $step_y}]]

proc lattice_x {index} { expr {$::core_lx + $index * $::step_x} }
proc lattice_y {index} { expr {$::core_ly + $index * $::step_y} }
proc index_x {x} { expr {int(round(($x - $::core_lx) / $::step_x))} }
proc index_y {y} { expr {int(round(($y - $::core_ly) / $::step_y))} }

# free room
# an island takes two rows of the island width, which rows must hold and no blockage may touch; rows stop at the
# macros' halos, and the blockages are the keep-out below the channel pair and the pin strips beside the macros
set row_boxes [lmap row [$block getRows] { box_um [$row getBBox] }]
set blockage_boxes [lmap blockage [$block getBlockages] { box_um [$blockage getBBox] }]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

proc row_holds {lx ux y} {
  foreach box $::row_boxes {
    lassign $box row_lx row_ly row_ux row_uy
    if {$y >= $row_ly && $y < $row_uy && $lx >= $row_lx && $ux <= $row_ux} {
      return 1
    }
  }
  return 0
}

proc free_at {x y} {
  set lx [expr {$x - $::spare_island_width / 2}]
  set ux [expr {$x + $::spare_island_width / 2}]
  foreach row_y [list $y [expr {$y + $::row_height}]] {
    if {![row_holds $lx $ux $row_y]} {
      return 0
    }
  }
  foreach box $::blockage_boxes {
    lassign $box block_lx block_ly block_ux block_uy
    if {$ux > $block_lx && $lx < $block_ux && $y + 2 * $::row_height > $block_ly && $y < $block_uy} {
      return 0
    }
  }
  return 1
}

set islands [dict create]

proc add_island {domain x y reason} {
  set name [format "spare_%s_x%02d_y%02d" $domain [index_x $x] [index_y $y]]
  if {[dict exists $::islands $name]} {
    error "spares: two islands named $name"
  }
  dict set ::islands $name [list $domain $x $y $reason]
  return $name
}

proc islands_in {box {domain ""}} {
  set found {}
  dict for {name island} $::islands {
    lassign $island island_domain x y
    if {($domain eq "" || $domain eq $island_domain) && [inside $x $y $box]} {
      lappend found $name
    }
  }
  return $found
}

# the free lattice place nearest a point, searched ring by ring
proc nearest_free {x y} {
  set center_x [index_x $x]
  set center_y [index_y $y]
  for {set ring 0} {$ring < 12} {incr ring} {
    set best ""
    set best_distance inf
    for {set i [expr {$center_x - $ring}]} {$i <= $center_x + $ring} {incr i} {
      for {set j [expr {$center_y - $ring}]} {$j <= $center_y + $ring} {incr j} {
        if {max(abs($i - $center_x), abs($j - $center_y)) != $ring} continue
        set place_x [lattice_x $i]
        set place_y [lattice_y $j]
        if {![free_at $place_x $place_y]} continue
        set name_x [format "x%02d_y%02d" $i $j]
        if {[llength [lsearch -all -glob [dict keys $::islands] *_$name_x]]} continue
        set distance [expr {abs($place_x - $x) + abs($place_y - $y)}]
        if {$distance < $best_distance} {
          set best [list $place_x $place_y]
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  error [format "spares: no free place near (%.1f %.1f) um" $x $y]
}

# registers by domain and unit
set registers {}
foreach clock {core_clk fab_clk} domain {core fab} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock]} continue
    regsub {[.\\\[].*} [$inst getName] {} unit
    if {[regexp {^(g_unit|g_bank)\\?\[([0-9]+)} [$inst getName] -> group index]} {
      set unit "$group\[$index\]"
    }
    lappend registers [list $domain $unit {*}[center_um $inst]]
  }
}

# grid islands, on the core clock
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $grid_rows} {incr j} {
    set x [lattice_x [expr {2 * $i + 1}]]
    set y [lattice_y [expr {2 * $j + 1}]]
    if {[free_at $x $y]} {
      add_island core $x $y grid
    }
  }
}

# fabric islands
# the lattice places in the box of the fabric registers, between the grid's own, on the fabric clock, since a core
# island's flop has no fabric clock leaf near it
set fab_x [lmap register $registers { expr {[lindex $register 0] eq "fab" ? [lindex $register 2] : [continue]} }]
set fab_y [lmap register $registers { expr {[lindex $register 0] eq "fab" ? [lindex $register 3] : [continue]} }]
set fab_box [list [quantile $fab_x $spare_unit_quantile] [quantile $fab_y $spare_unit_quantile] \
  [quantile $fab_x [expr {1 - $spare_unit_quantile}]] [quantile $fab_y [expr {1 - $spare_unit_quantile}]]]
puts [format "spares: fabric region (%.1f %.1f) to (%.1f %.1f) um, %d fabric registers" {*}$fab_box [llength $fab_x]]
for {set i [index_x [lindex $fab_box 0]]} {$i <= [index_x [lindex $fab_box 2]]} {incr i} {
  for {set j [index_y [lindex $fab_box 1]]} {$j <= [index_y [lindex $fab_box 3]]} {incr j} {
    set x [lattice_x $i]
    set y [lattice_y $j]
    if {$i % 2 == 1 && $j % 2 == 1 || ![inside $x $y $fab_box] || ![free_at $x $y]} continue
    add_island fab $x $y fabric
  }
}

# a small fabric region holds too few free places between the grid's own, so its islands then carry more flops each
set fab_islands [llength [lsearch -all -glob [dict keys $islands] spare_fab_*]]
if {!$fab_islands} {
  error "spares: no free place in the fabric region for a fabric island"
}
set fab_flop_count [expr {max($spare_flop_count, ($spare_fab_flops + $fab_islands - 1) / $fab_islands)}]
if {$fab_flop_count > $spare_flop_count} {
  puts "spares: $fab_islands fabric islands, so $fab_flop_count flops in each"
}

# macro channels
# the gap between two facing macros over their common height, with islands spread along it where the grid put none;
# macros closer than two halos and an island, as between bank pairs, have no rows between them
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach west $macros {
  lassign [box_um [$west getBBox]] west_lx west_ly west_ux west_uy
  foreach east $macros {
    lassign [box_um [$east getBBox]] east_lx east_ly east_ux east_uy
    set gap [expr {$east_lx - $west_ux}]
    set channel_ly [expr {max($west_ly, $east_ly)}]
    set channel_uy [expr {min($west_uy, $east_uy)}]
    if {$gap < 2 * $macro_halo + $spare_island_width || $gap > $spare_pitch || $channel_uy <= $channel_ly} continue
    set channel [list $west_ux $channel_ly $east_lx $channel_uy]
    if {[llength [islands_in $channel]]} continue
    set count [expr {max(1, round(($channel_uy - $channel_ly) / $spare_pitch))}]
    set x [expr {($west_ux + $east_lx) / 2}]
    for {set k 0} {$k < $count} {incr k} {
      set y [expr {$channel_ly + ($k + 0.5) * ($channel_uy - $channel_ly) / $count}]
      set y [expr {$core_ly + floor(($y - $core_ly) / $row_height) * $row_height}]
      if {![free_at $x $y]} {
        error [format "spares: channel of %s and %s has no room at (%.1f %.1f) um" [$west getName] [$east getName] $x $y]
      }
      add_island core $x $y channel
    }
    puts [format "spares: channel of %.1f um between %s and %s, %d islands" $gap [$west getName] [$east getName] $count]
  }
}

# every unit's region
# the box from the lower to the upper quantile of the unit's register places must hold an island of its domain
set units [lsort -unique [lmap register $registers { lindex $register 1 }]]
foreach unit $units {
  set members [lmap register $registers { expr {[lindex $register 1] eq $unit ? $register : [continue]} }]
  if {[llength $members] < $spare_min_unit_registers} continue
  set domains [lmap member $members { lindex $member 0 }]
  set domain [expr {[llength [lsearch -all $domains fab]] > [llength $domains] / 2 ? "fab" : "core"}]
  set xs [lmap member $members { lindex $member 2 }]
  set ys [lmap member $members { lindex $member 3 }]
  set box [list [quantile $xs $spare_unit_quantile] [quantile $ys $spare_unit_quantile] \
    [quantile $xs [expr {1 - $spare_unit_quantile}]] [quantile $ys [expr {1 - $spare_unit_quantile}]]]
  if {[llength [islands_in $box $domain]]} continue
  lassign [nearest_free [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [expr {([lindex $box 1] + [lindex $box 3]) / 2}]] x y
  set name [add_island $domain $x $y "unit $unit"]
  puts "spares: $name added for the region of $unit"
}

# reach
# an island is added beside the register furthest from its domain's islands until every register is within reach
for {set round 0} {$round < 40} {incr round} {
  set worst 0.0
  set worst_register ""
  foreach register $registers {
    lassign $register domain unit x y
    set nearest inf
    dict for {name island} $islands {
      lassign $island island_domain island_x island_y
      if {$island_domain ne $domain} continue
      set nearest [expr {min($nearest, abs($island_x - $x) + abs($island_y - $y))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_register $register
    }
  }
  puts [format "spares: furthest register %.1f um from its domain's nearest island (%s %s at %.1f %.1f um)" $worst {*}$worst_register]
  if {$worst <= $spare_reach} break
  lassign $worst_register domain unit x y
  lassign [nearest_free $x $y] x y
  set name [add_island $domain $x $y reach]
  puts "spares: $name added within reach of a $domain register of $unit"
}
if {$worst > $spare_reach} {
  error [format "spares: a register stays %.1f um from its domain's islands" $worst]
}

# cells
# each island is laid out in two rows from its place, and legalized with the other cells by detailed placement; the
# gates are dont_touch so that repair neither sizes nor removes them, and so are the ties and their nets, so that
# tie repair leaves each island its own; the flops are not, since the tree builder stops on a dont_touch sink
set clock_nets [dict create core [[$block findBTerm core_clk] getNet] fab [[$block findBTerm fab_clk] getNet]]
set scan_enable [[$block findBTerm scan_en] getNet]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set spare_cells 0
set spare_area 0.0

proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    lassign [box_um [$row getBBox]] lx ly ux uy
    if {$y >= $ly && $y < $uy} {
      return [$row getOrient]
    }
  }
  error "spares: no row at y $y um"
}

dict for {name island} $islands {
  lassign $island domain x y reason
  set low [odb::dbInst_create $block [$db findMaster $spare_tie_low] ${name}_tielo]
  set high [odb::dbInst_create $block [$db findMaster $spare_tie_high] ${name}_tiehi]
  set low_net [odb::dbNet_create $block ${name}_low]
  [$low findITerm L] connect $low_net
  set cells [list $low $high]

  foreach {role master} $spare_gates {
    set gate [odb::dbInst_create $block [$db findMaster $master] ${name}_$role]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low_net
      }
    }
    $gate setDoNotTouch 1
    lappend cells $gate
  }
  for {set k 0} {$k < ($domain eq "fab" ? $fab_flop_count : $spare_flop_count)} {incr k} {
    set flop [odb::dbInst_create $block [$db findMaster $spare_flop_master] ${name}_flop$k]
    [$flop findITerm D] connect $low_net
    [$flop findITerm CLK] connect [dict get $clock_nets $domain]
    [$flop findITerm SE] connect $scan_enable
    lappend cells $flop
  }
  foreach tie [list $low $high] {
    $tie setDoNotTouch 1
  }
  $low_net setDoNotTouch 1

  set start_x [expr {$core_lx + round(($x - $spare_island_width / 2 - $core_lx) / $site_width) * $site_width}]
  set cursor_x $start_x
  set cursor_y [expr {$core_ly + floor(($y - $core_ly) / $row_height + 1e-6) * $row_height}]
  foreach cell $cells {
    set width [expr {double([[$cell getMaster] getWidth]) / $dbu}]
    if {$cursor_x + $width > $start_x + $spare_island_width && $cursor_x > $start_x} {
      set cursor_x $start_x
      set cursor_y [expr {$cursor_y + $row_height}]
    }
    $cell setOrient [row_orient $cursor_y]
    $cell setLocation [expr {round($cursor_x * $dbu)}] [expr {round($cursor_y * $dbu)}]
    $cell setPlacementStatus PLACED
    set cursor_x [expr {$cursor_x + $width}]
    set spare_area [expr {$spare_area + $width * $row_height}]
    incr spare_cells
  }
  puts [format "spares: %s at (%.1f %.1f) um, %s, %d cells" $name $x $y $reason [llength $cells]]
}
global_connect

set core_count [llength [lsearch -all -glob [dict keys $islands] spare_core_*]]
set fab_count [llength [lsearch -all -glob [dict keys $islands] spare_fab_*]]
puts [format "spares: %d islands (%d core, %d fabric), %d cells, %.1f um2, %d core and %d fabric flops" \
  [dict size $islands] $core_count $fab_count $spare_cells $spare_area \
  [expr {$core_count * $spare_flop_count}] [expr {$fab_count * $fab_flop_count}]]

save_stage 6_spares
