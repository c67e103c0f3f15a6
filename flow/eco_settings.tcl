# release stages hash flow/settings.tcl, so the ECO's settings stand in a file of their own
set eco_start $::env(ECO_START)
set eco_netlist $::env(ECO_NETLIST)
set eco_changed $::env(ECO_CHANGED)
set eco_cones $build/1_eco_cones.tcl

# transplant
set eco_prefix eco1_

# placement
set eco_region_margin 8.0
set eco_fill_pad 2.0
set eco_max_displacement {60 20}

# clock
# the fabric clock's leaves hold 19 to 24 sinks, and one may grow to 32, which keeps its buffer's delay near the others'
set eco_leaf_sinks 32

# repair
# release cells are held while timing is repaired, so that only the ECO's cells and new buffers change
set eco_repair_holds_start 1
# sign-off's extraction reads setup a few ps apart from this one, so setup is repaired with a small margin
set eco_setup_margin 5

# nets that need new wires are marked in the database, so the route stage finds every change of the stages before it
proc eco_touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [odb::dbBoolProperty_find $net eco_touched] eq "NULL"} {
    odb::dbBoolProperty_create $net eco_touched 1
  }
}

proc eco_touched {block} {
  lmap net [$block getNets] { expr {[odb::dbBoolProperty_find $net eco_touched] ne "NULL" ? $net : [continue]} }
}

proc eco_added_flops {block} {
  lmap inst [$block getInsts] {
    expr {[odb::dbBoolProperty_find $inst eco_added] ne "NULL" && [[$inst getMaster] isSequential] ? $inst : [continue]}
  }
}

proc center_of {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# fill and decap cells in the row of each spot, within half a width and the pad of it; removed names leave the dict
proc eco_clear_fill {spots widths places_name} {
  upvar 1 $places_name places
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pitch [expr {round($::row_height * $dbu)}]
  set pad [expr {round($::eco_fill_pad * $dbu)}]
  set windows [dict create]
  foreach spot $spots width $widths {
    lassign $spot x y
    set half [expr {$width / 2 + $pad}]
    dict lappend windows [expr {($y - [$core yMin]) / $pitch}] [list [expr {$x - $half}] [expr {$x + $half}]]
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::fill_cells} continue
    set box [$inst getBBox]
    set row [expr {([$box yMin] - [$core yMin]) / $pitch}]
    if {![dict exists $windows $row]} continue
    foreach window [dict get $windows $row] {
      lassign $window lx ux
      if {[$box xMax] > $lx && [$box xMin] < $ux} {
        if {[info exists places]} {
          dict unset places [$inst getName]
        }
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

# the kit has one set of extraction rules, so one extraction is read into both corners
proc read_parasitics {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# worst slacks in ps at each corner, and the limit counts
proc timing_figures {} {
  set figures [dict create]
  foreach corner {slow fast} {
    foreach {key min_max} {setup max hold min} {
      dict set figures ${key}_$corner [expr {1e12 * [sta::worst_slack_scene [sta::find_corner $corner] $min_max]}]
    }
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  return $figures
}

proc timing_lines {figures} {
  lmap key {setup_slow setup_fast hold_slow hold_fast slew capacitance} { format "%-16s %10.2f" $key [dict get $figures $key] }
}

proc eco_report {name lines} {
  set file [open $::build/$name w]
  puts $file [join $lines "\n"]
  close $file
  foreach line $lines {
    puts "[file rootname $name]: $line"
  }
}
