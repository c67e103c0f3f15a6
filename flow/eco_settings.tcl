# release stages hash flow/settings.tcl, so the ECO's settings stand in a file of their own
set eco_start $::env(ECO_START)
set eco_netlist $::env(ECO_NETLIST)
set eco_changed $::env(ECO_CHANGED)
set eco_cones $build/1_eco_cones.tcl

# transplant
set eco_prefix eco1_

# placement
set eco_region_margin 8.0
set eco_max_displacement {60 20}

# nets that need new wires are marked in the database, so the route stage finds every change of the stages before it
proc eco_touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [odb::dbBoolProperty_find $net eco_touched] eq "NULL"} {
    odb::dbBoolProperty_create $net eco_touched 1
  }
}

proc eco_touched {block} {
  lmap net [$block getNets] { expr {[odb::dbBoolProperty_find $net eco_touched] ne "NULL" ? $net : [continue]} }
}

proc eco_report {name lines} {
  set file [open $::build/$name w]
  puts $file [join $lines "\n"]
  close $file
  foreach line $lines {
    puts "[file rootname $name]: $line"
  }
}
