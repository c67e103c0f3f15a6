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

proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia]} {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  lsort -unique $layers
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

# only the nets whose pins changed lose their wires and are routed again
set layers_before [dict create]
foreach net $touched {
  dict set layers_before [$net getName] [wire_layers $net]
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
foreach net $touched {
  lappend lines [format "%s: layers before {%s}, after {%s}" [$net getName] [dict get $layers_before [$net getName]] \
    [wire_layers $net]]
}
set file [open $build/metal_change.rpt w]
puts $file [join $lines "\n"]
close $file
foreach line $lines {
  puts "metal_change: $line"
}
