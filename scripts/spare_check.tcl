source flow/settings.tcl
read_libraries
read_db $::env(CHECK_DB)
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set distance_limit 35.0
set fab_flop_minimum 8
set unit_minimum 50

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

source scripts/net_trace.tcl

proc inputs_of {inst} {
  lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc outputs_of {inst} {
  lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }
}

proc plain {name} {
  string map {\\ {}} $name
}

proc pin_of {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc inside {x y box} {
  lassign $box lx ly ux uy
  expr {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy}
}

# nets reached from a port through buffers and inverters only
# a clock gate, a register or a cell of more than one input ends the walk, so a gated branch is never reached
proc tree_nets {port} {
  set reached [dict create]
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return $reached
  }
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set further {}
    foreach net $nets {
      if {[dict exists $reached $net]} continue
      dict set reached $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
        set next [through_net $inst]
        if {$next ne "NULL"} {
          lappend further $next
        }
      }
    }
    set nets $further
  }
  return $reached
}

# spare cells by island
set islands [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^(spare_(core|fab)_x[0-9]{2}_y[0-9]{2})_\S+$} $name -> island domain]} {
    fail "spare name $name does not parse as spare_<core|fab>_x<NN>_y<NN>_<role>"
    continue
  }
  set master [$inst getMaster]
  if {[$master isSequential]} {
    set kind flop
  } elseif {[string match TIE* [$master getName]]} {
    set kind tie
  } else {
    set kind gate
  }
  if {![dict exists $islands $island]} {
    dict set islands $island [dict create domain $domain gate {} flop {} tie {}]
  }
  dict with islands $island {
    lappend $kind $inst
  }
  if {![$inst isPlaced]} {
    fail "spare cell $name is not placed"
  }
}
if {[dict size $islands] == 0} {
  fail "no island: no instance in [file tail $::env(CHECK_DB)] is named spare_*"
}

# island places
# an island stands at the middle of its cells' bounding box
set island_names [lsort [dict keys $islands]]
foreach island $island_names {
  set lx Inf
  set ly Inf
  set ux -Inf
  set uy -Inf
  foreach inst [concat {*}[dict values [dict filter [dict get $islands $island] key gate flop tie]]] {
    set box [$inst getBBox]
    set lx [expr {min($lx, [um [$box xMin]])}]
    set ly [expr {min($ly, [um [$box yMin]])}]
    set ux [expr {max($ux, [um [$box xMax]])}]
    set uy [expr {max($uy, [um [$box yMax]])}]
  }
  dict set islands $island x [expr {($lx + $ux) / 2}]
  dict set islands $island y [expr {($ly + $uy) / 2}]
  dict set islands $island extent [list [expr {$ux - $lx}] [expr {$uy - $ly}]]
}

# tie nets
set tie_cell_of [dict create]
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [outputs_of $inst] {
    if {[$iterm getNet] ne "NULL"} {
      dict set tie_cell_of [$iterm getNet] $inst
    }
  }
}

proc check_tied {iterm island kind} {
  set net [$iterm getNet]
  if {$net eq "NULL" || ![dict exists $::tie_cell_of $net]} {
    fail "spare $kind input [pin_of $iterm] is not tied ([expr {$net eq "NULL" ? "no net" : "net [$net getName]"}])"
    return
  }
  set tie [dict get $::tie_cell_of $net]
  if {![string match ${island}_* [$tie getName]]} {
    fail "spare $kind input [pin_of $iterm] is tied by [$tie getName], not by a tie cell of its island"
  }
}

# clock and scan enable trees
# before the clock tree is built these are the port nets themselves
set clock_ports {core core_clk fab fab_clk}
foreach {domain port} $clock_ports {
  set clock_nets($domain) [tree_nets $port]
}
set scan_enable_nets [tree_nets scan_en]
if {[dict size $scan_enable_nets] == 0} {
  fail "port scan_en drives no net"
}

# scan chains, from each scan input through buffers to the next SI, then on from QN

set chain_of [dict create]
for {set chain 0} {$chain < $core_chains + $fab_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives no net"
    continue
  }
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set next [next_on_chain $net]
    if {[llength $next] != 1} break
    set inst [lindex $next 0]
    if {[dict exists $chain_of $inst]} break
    dict set chain_of $inst $chain
    set scan_out [$inst findITerm QN]
    if {$scan_out eq "NULL"} break
    set net [$scan_out getNet]
  }
}

proc chain_domain {chain} {
  expr {$chain < $::core_chains ? "core" : "fab"}
}

# spare gates
foreach island $island_names {
  foreach inst [dict get $islands $island gate] {
    set name [$inst getName]
    if {![$inst isDoNotTouch]} {
      fail "spare gate $name is not dont_touch"
    }
    foreach iterm [inputs_of $inst] {
      check_tied $iterm $island gate
    }
    foreach iterm [outputs_of $inst] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads > 0} {
        fail "spare gate $name drives net [$net getName] from [[$iterm getMTerm] getName], which reaches $loads other\
          pin[expr {$loads == 1 ? "" : "s"}]"
      }
    }
  }
}

# spare flops
foreach island $island_names {
  set domain [dict get $islands $island domain]
  foreach inst [dict get $islands $island flop] {
    set name [$inst getName]
    foreach pin {D CLK SE} {
      if {[$inst findITerm $pin] eq "NULL"} {
        fail "spare flop $name ([[$inst getMaster] getName]) has no pin $pin"
      }
    }
    set data [$inst findITerm D]
    if {$data ne "NULL"} {
      check_tied $data $island flop
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      set net [$clock getNet]
      if {$net eq "NULL" || ![dict exists $clock_nets($domain) $net]} {
        fail "spare flop $name clock ([expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]) is not on the\
          ungated tree of [dict get $clock_ports $domain]"
      }
    }
    set enable [$inst findITerm SE]
    if {$enable ne "NULL" && ([$enable getNet] eq "NULL" || ![dict exists $scan_enable_nets [$enable getNet]])} {
      fail "spare flop $name SE is not on the scan enable tree"
    }
    if {![dict exists $chain_of $inst]} {
      fail "spare flop $name is on no scan chain"
    } elseif {[chain_domain [dict get $chain_of $inst]] ne $domain} {
      fail "spare flop $name is on chain [dict get $chain_of $inst], a [chain_domain [dict get $chain_of $inst]] chain"
    }
  }
}

# island list
set area 0.0
set totals [dict create islands 0 cells 0 gates 0 core_flops 0 fab_flops 0 core_islands 0 fab_islands 0]
puts [format "%-22s %-6s %9s %9s %11s %5s %5s %4s  %s" island domain x_um y_um span_um gates flops ties "spare flops (chain)"]
foreach island $island_names {
  dict with islands $island {
    set flop_list [lmap inst $flop {
      set role [string range [$inst getName] [string length $island]+1 end]
      expr {[dict exists $chain_of $inst] ? "$role ([dict get $chain_of $inst])" : "$role (none)"}
    }]
    puts [format "%-22s %-6s %9.3f %9.3f %11s %5d %5d %4d  %s" $island $domain $x $y \
      [format "%.1f x %.1f" {*}$extent] [llength $gate] [llength $flop] [llength $tie] [join $flop_list ", "]]
    foreach inst [concat $gate $flop $tie] {
      set master [$inst getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    dict incr totals islands
    dict incr totals ${domain}_islands
    dict incr totals cells [expr {[llength $gate] + [llength $flop] + [llength $tie]}]
    dict incr totals gates [llength $gate]
    dict incr totals ${domain}_flops [llength $flop]
  }
}
puts [format "islands %d (core %d, fab %d), spare cells %d, spare gates %d, spare flops core %d fab %d, spare cell area %.2f um2" \
  [dict get $totals islands] [dict get $totals core_islands] [dict get $totals fab_islands] [dict get $totals cells] \
  [dict get $totals gates] [dict get $totals core_flops] [dict get $totals fab_flops] $area]

if {[dict get $totals fab_flops] < $fab_flop_minimum} {
  fail "[dict get $totals fab_flops] fabric spare flops, at least $fab_flop_minimum wanted"
}

# registers by domain and unit
# spares and the SRAM macros are left out
set units [dict create]
foreach {domain port} $clock_ports {
  set registers($domain) {}
  foreach cell [all_registers -clock $port -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
    lassign [center_of $inst] x y
    lappend registers($domain) [list [get_full_name $cell] $x $y]
    regexp {^[^.]+} [get_full_name $cell] unit
    dict lappend units $unit [list $x $y]
  }
  if {[llength $registers($domain)] == 0} {
    fail "no register is clocked by $port"
  }
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]
}

# a region spans the 10th to the 90th percentile of its registers' x and, apart, of their y, so that a few
# registers placed far out, at a port or a macro, do not stretch it
proc region_of {places} {
  set xs [lmap place $places { lindex $place 0 }]
  set ys [lmap place $places { lindex $place 1 }]
  list [percentile $xs 0.1] [percentile $ys 0.1] [percentile $xs 0.9] [percentile $ys 0.9]
}

proc islands_in {box} {
  lmap island $::island_names {
    expr {[inside [dict get $::islands $island x] [dict get $::islands $island y] $box] ? $island : [continue]}
  }
}

# unit regions
foreach unit [lsort [dict keys $units]] {
  set places [dict get $units $unit]
  if {[llength $places] < $unit_minimum} {
    puts [format "unit %-12s %5d registers, passed over" $unit [llength $places]]
    continue
  }
  set box [region_of $places]
  set found [islands_in $box]
  puts [format "unit %-12s %5d registers, region (%.1f %.1f) to (%.1f %.1f) um, %d islands" \
    $unit [llength $places] {*}$box [llength $found]]
  if {[llength $found] == 0} {
    fail [format "unit %s has no island in its region (%.1f %.1f) to (%.1f %.1f) um" $unit {*}$box]
  }
}

# fabric register region
# every fab island must stand inside it; core islands may too, since the decision store's registers share it
if {[llength $registers(fab)]} {
  set box [region_of [lmap register $registers(fab) { lrange $register 1 2 }]]
  set found [islands_in $box]
  puts [format "fabric register region (%.1f %.1f) to (%.1f %.1f) um, %d islands" {*}$box [llength $found]]
  foreach island $island_names {
    if {[dict get $islands $island domain] eq "fab" && $island ni $found} {
      fail [format "fab island %s at (%.1f %.1f) um stands outside the fabric register region" $island \
        [dict get $islands $island x] [dict get $islands $island y]]
    }
  }
}

# macro channels
# a channel lies between a mirrored macro's pin edge and the unmirrored macro of the same kind that faces it
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set channels 0
foreach west $macros {
  if {[$west getOrient] ne "MY"} continue
  set west_box [$west getBBox]
  set east ""
  foreach other $macros {
    set box [$other getBBox]
    if {[$other getOrient] ne "R0" || [$other getMaster] ne [$west getMaster] || [$box xMin] < [$west_box xMax] ||
        [$box yMin] >= [$west_box yMax] || [$box yMax] <= [$west_box yMin]} continue
    if {$east eq "" || [$box xMin] < [[$east getBBox] xMin]} {
      set east $other
    }
  }
  if {$east eq ""} continue
  set east_box [$east getBBox]
  set box [list [um [$west_box xMax]] [um [expr {max([$west_box yMin], [$east_box yMin])}]] \
    [um [$east_box xMin]] [um [expr {min([$west_box yMax], [$east_box yMax])}]]]
  set found [islands_in $box]
  incr channels
  puts [format "channel %s | %s, (%.1f %.1f) to (%.1f %.1f) um, %d islands" [plain [$west getName]] [plain [$east getName]] \
    {*}$box [llength $found]]
  if {[llength $found] == 0} {
    fail [format "macro channel between %s and %s, (%.1f %.1f) to (%.1f %.1f) um, has no island" \
      [plain [$west getName]] [plain [$east getName]] {*}$box]
  }
}
if {$channels == 0} {
  fail "no macro channel found among [llength $macros] macros"
}

# distance from each register to the nearest island of its domain
# routed length is taken as x plus y between the register's middle and the island's
foreach {domain port} $clock_ports {
  set own [lmap island $island_names { expr {[dict get $islands $island domain] eq $domain ? $island : [continue]} }]
  if {[llength $own] == 0} {
    fail "no $domain island, so none of the [llength $registers($domain)] $domain registers has a spare near it"
    continue
  }
  set places [lmap island $own { list [dict get $islands $island x] [dict get $islands $island y] }]
  set worst -1.0
  set over 0
  foreach register $registers($domain) {
    lassign $register name x y
    set nearest Inf
    foreach place $places island $own {
      set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_island $island
      }
    }
    if {$nearest > $distance_limit} {
      incr over
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_register $register
      set worst_island $nearest_island
    }
  }
  lassign $worst_register name x y
  puts [format "%s: largest distance to an island %.1f um, register %s at (%.1f %.1f) um, island %s; %d of %d registers over %.0f um" \
    $domain $worst $name $x $y $worst_island $over [llength $registers($domain)] $distance_limit]
  if {$over} {
    fail [format "%d %s registers are more than %.0f um from a %s island, the farthest %.1f um (%s)" \
      $over $domain $distance_limit $domain $worst $name]
  }
}

# island table for the integration notes
if {[info exists ::env(SPARE_TABLE)] && $::env(SPARE_TABLE) ne ""} {
  set path $::env(SPARE_TABLE)
  set rows [lmap island $island_names {
    dict with islands $island {
      list $island $domain [format %.3f $x] [format %.3f $y] [llength $gate] [llength $flop]
    }
  }]
  set header {island domain x_um y_um gates flops}
  set file [open $path w]
  if {[file extension $path] eq ".rst"} {
    set widths [lmap column $header { string length $column }]
    foreach row $rows {
      set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set line_format [join [lmap width $widths { string cat %- $width s }] "  "]
    puts $file ".. generated from the final layout by make spare-check with SPARE_TABLE set (scripts/spare_check.tcl)\n"
    puts $file $rule
    puts $file [string trimright [format $line_format {*}$header]]
    puts $file $rule
    foreach row $rows {
      puts $file [string trimright [format $line_format {*}$row]]
    }
    puts $file $rule
  } else {
    puts $file [join $header ,]
    foreach row $rows {
      puts $file [join $row ,]
    }
  }
  close $file
  puts "island table written to $path"
}

if {$failures} {
  puts "$failures failures"
  exit 1
}
puts "PASS spare cells"
