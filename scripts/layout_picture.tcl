set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {SLVT SL LVT L RVT R} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$::env(BUILD_DIR)/final.def"}]

set block [ord::get_db_block]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 480}]

# highlight group of each unit, by the top instance name
set units {
  g_unit 0 "column unit, green"
  g_unit1 7 "second column unit, blue"
  g_bank 1 "check banks, yellow"
  u_store 2 "decision store, cyan"
  u_output 3 "output formatter, magenta"
  u_crossbar 4 "crossbar, red"
  u_loader 5 "channel input, dark green"
  u_channel 5 ""
  u_symbols 5 ""
  u_regs 6 "registers and control, purple"
  u_sequencer 6 ""
  u_core_reset 6 ""
  u_fab_reset 6 ""
}
set group_of [dict create]
foreach {prefix group label} $units {
  dict set group_of $prefix $group
  if {$label ne ""} { puts "picture: $label" }
}

# registers keep their unit's name, and the synthesized logic takes the unit that most of its nets lead to
set unit [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set name [$inst getName]
  regsub {[.\\\[].*} $name {} prefix
  if {[regexp {^g_unit\\?\[1\\?\]} $name]} {
    set prefix g_unit1
  }
  if {[dict exists $group_of $prefix]} {
    dict set unit $name [dict get $group_of $prefix]
  }
}

# clock, reset and scan enable trees are left out, since they reach every unit
set nets {}
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[$net getSigType] ne "SIGNAL" || [llength $iterms] > 24} continue
  set members {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE"} {
      lappend members [$inst getName]
    }
  }
  if {[llength $members] > 1} {
    lappend nets $members
  }
}

for {set round 0} {$round < 8} {incr round} {
  set votes [dict create]
  foreach members $nets {
    set found [lmap name $members { expr {[dict exists $unit $name] ? [dict get $unit $name] : [continue]} }]
    if {![llength $found]} continue
    foreach name $members {
      if {[dict exists $unit $name]} continue
      foreach group $found {
        dict incr votes [list $name $group]
      }
    }
  }
  if {![dict size $votes]} break
  set best [dict create]
  dict for {key count} $votes {
    lassign $key name group
    if {![dict exists $best $name] || [lindex [dict get $best $name] 1] < $count} {
      dict set best $name [list $group $count]
    }
  }
  dict for {name pick} $best {
    dict set unit $name [lindex $pick 0]
  }
}
puts "picture: [dict size $unit] cells drawn by unit"

# the die with a margin for the pin markers, and room on the right for the heat map's legend
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {0.03 * [$die dx] / $dbu}]
set x_min [expr {double([$die xMin]) / $dbu - $margin}]
set y_min [expr {double([$die yMin]) / $dbu - $margin}]
set x_max [expr {double([$die xMax]) / $dbu + $margin}]
set y_max [expr {double([$die yMax]) / $dbu + $margin}]
set die_box [list $x_min $y_min $x_max $y_max]
set legend_box [list $x_min $y_min [expr {$x_max + 0.3 * ($x_max - $x_min)}] $y_max]

# display controls work only inside the GUI, so the drawing runs there through gui::show
# the signal nets stay on for their pin markers, and their wires are hidden by shape type
proc draw_pictures {} {
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Layers/*" visible false
  foreach layer {M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  dict for {name group} $::unit {
    gui::highlight_inst $name $group
  }

  # the floorplan: macros, cells by unit, pins and the M7 stripes kept for buses
  save_image -area $::die_box -width $::width $::env(PICTURE)

  # the cells by Vt: LVT yellow, SLVT red, RVT left dark
  if {[info exists ::env(VT_PICTURE)]} {
    gui::clear_highlights -1
    set counts [dict create LVT 0 SLVT 0]
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] getType] ne "CORE"} continue
      if {[string match *_SL $master]} {
        gui::highlight_inst [$inst getName] 4
        dict incr counts SLVT
      } elseif {[string match *_L $master]} {
        gui::highlight_inst [$inst getName] 1
        dict incr counts LVT
      }
    }
    puts "picture: [dict get $counts LVT] LVT cells yellow, [dict get $counts SLVT] SLVT cells red"
    save_image -area $::die_box -width $::width $::env(VT_PICTURE)
  }

  # the spare islands over the floorplan: core islands yellow, fabric islands red, the other cells left dark
  if {[info exists ::env(SPARE_PICTURE)]} {
    gui::clear_highlights -1
    set counts [dict create core 0 fab 0]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^spare_(core|fab)_} [$inst getName] -> domain]} {
        gui::highlight_inst [$inst getName] [expr {$domain eq "core" ? 1 : 4}]
        dict incr counts $domain
      }
    }
    puts "picture: [dict get $counts core] core spare cells yellow, [dict get $counts fab] fabric spare cells red"
    save_image -area $::die_box -width $::width $::env(SPARE_PICTURE)
  }

  # estimated routing demand from the placed nets
  if {[info exists ::env(DENSITY_PICTURE)]} {
    gui::clear_highlights -1
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    gui::set_heatmap RUDY ShowLegend 1
    save_image -area $::legend_box -width $::width $::env(DENSITY_PICTURE)
  }
}
gui::show draw_pictures false
