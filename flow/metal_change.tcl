source flow/settings.tcl
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $::env(METAL_START)
read_constraints
set_rc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set island $::env(METAL_ISLAND)
set started [clock seconds]

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal_change: no spare cell $name"
  }
  return $inst
}

# the layers of each named net's wires in a DEF
proc wire_layers {def names} {
  set layers [dict create]
  foreach name $names {
    dict set layers $name {}
  }
  set channel [open $def]
  set current ""
  set in_nets 0
  while {[gets $channel line] >= 0} {
    set words [split [string trim $line]]
    if {[lindex $words 0] eq "NETS"} {
      set in_nets 1
    } elseif {[lindex $words 0] eq "END" && [lindex $words 1] eq "NETS"} {
      break
    } elseif {$in_nets && [lindex $words 0] eq "-"} {
      set current [expr {[dict exists $layers [lindex $words 1]] ? [lindex $words 1] : ""}]
    }
    if {$current eq ""} continue
    foreach {keyword layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $line] {
      dict set layers $current [lsort -unique [concat [dict get $layers $current] $layer]]
    }
  }
  close $channel
  return $layers
}

# the change
# the second flop's output reaches the first flop's data input through two inverters of the island, so a spare
# register is loaded from another with no function of the block touched
set source [spare ${island}_flop1]
set target [spare ${island}_flop0]
set first [spare ${island}_inv0]
set second [spare ${island}_inv1]
set tie_net [[$target findITerm D] getNet]
set source_net [[$source findITerm QN] getNet]
if {$source_net eq "NULL"} {
  error "metal_change: [$source getName] drives no net"
}
set touched [list $tie_net $source_net]
foreach net $touched {
  if {[$net getWire] eq "NULL"} {
    error "metal_change: [$net getName] is not routed in the start layout"
  }
}

global_route -start_incremental

# the database refuses to reconnect dont_touch cells and nets, so the marks are lifted for the change and set again,
# since the gates taken stay out of any later repair as the spares were
set marked [list $first $second $tie_net $source_net]
foreach object $marked {
  dict set marks $object [$object isDoNotTouch]
  $object setDoNotTouch 0
}

set middle_net [odb::dbNet_create $block ${island}_change_a]
set end_net [odb::dbNet_create $block ${island}_change_b]
[$first findITerm A] disconnect
[$first findITerm A] connect $source_net
[$first findITerm Y] connect $middle_net
[$second findITerm A] disconnect
[$second findITerm A] connect $middle_net
[$second findITerm Y] connect $end_net
[$target findITerm D] disconnect
[$target findITerm D] connect $end_net
lappend touched $middle_net $end_net
foreach object $marked {
  $object setDoNotTouch [dict get $marks $object]
}

# only the nets whose pins changed lose their wires and are routed again
set names [lmap net $touched { $net getName }]
set layers_before [wire_layers [file rootname $::env(METAL_START)].def $names]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -verbose
detailed_route -output_drc $build/metal_change_drc.rpt
if {[file size $build/metal_change_drc.rpt] > 0} {
  error "metal_change: the router left violations, see $build/metal_change_drc.rpt"
}

save_stage 15_metal_change
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# change report
set lines [list [format "island %s, %d nets rerouted, 0 router violations, %d s" $island [llength $touched] \
  [expr {[clock seconds] - $started}]]]
set layers_after [wire_layers $build/final.def $names]
foreach name $names {
  lappend lines [format "%s: layers before {%s}, after {%s}" $name [dict get $layers_before $name] \
    [dict get $layers_after $name]]
}
set file [open $build/metal_change.rpt w]
puts $file [join $lines "\n"]
close $file
foreach line $lines {
  puts "metal_change: $line"
}
