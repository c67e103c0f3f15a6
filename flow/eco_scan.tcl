source flow/settings.tcl
source flow/eco_settings.tcl
read_stage 3_eco_place

set block [ord::get_db_block]
set new_flops [eco_added_flops $block]

# a chain's pins from scan_in to scan_out, through the buffers and inverters that repair put on the shift paths
proc chain_pins {index} {
  set block [ord::get_db_block]
  set pins {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {1} {
    set next {}
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend next $bterm
      }
    }
    set pending [list $net]
    while {[llength $pending] && ![llength $next]} {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
          lappend next $iterm
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend next $bterm
        }
      }
    }
    if {[llength $next] != 1} {
      error "eco_scan: chain $index branches or breaks after [llength $pins] pins"
    }
    set pin [lindex $next 0]
    lappend pins $pin
    if {[string match *dbBTerm* $pin]} {
      return $pins
    }
    set net [[[$pin getInst] findITerm QN] getNet]
  }
}

proc pin_place {pin} {
  if {[string match *dbBTerm* $pin]} {
    return [center_of $pin]
  }
  center_of [$pin getInst]
}

# the fabric chains, each a list of the pins that take scan data
set fab_indexes {}
for {set index $core_chains} {$index < $core_chains + $fab_chains} {incr index} {
  lappend fab_indexes $index
}
set before [dict create]
set chains [dict create]
foreach index $fab_indexes {
  set pins [chain_pins $index]
  dict set chains $index $pins
  dict set before $index [expr {[llength $pins] - 1}]
}

# each new flop goes where it lengthens a chain least, between a pin and the one before it, and the chains
# stay within one flop of each other
set total [llength $new_flops]
dict for {index length} $before {
  incr total $length
}
set cap [expr {($total + $fab_chains - 1) / $fab_chains}]
set insertions {}
foreach inst [lsort -command {apply {{a b} {expr {[lindex [center_of $a] 0] - [lindex [center_of $b] 0]}}}} $new_flops] {
  set place [center_of $inst]
  set best {}
  foreach index $fab_indexes {
    set pins [dict get $chains $index]
    if {[llength $pins] - 1 >= $cap} continue
    set previous [center_of [$block findBTerm "scan_in\[$index\]"]]
    for {set position 0} {$position < [llength $pins]} {incr position} {
      set next [pin_place [lindex $pins $position]]
      set cost [expr {[distance $previous $place] + [distance $place $next] - [distance $previous $next]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $position]
      }
      set previous $next
    }
  }
  lassign $best cost index position
  set pins [dict get $chains $index]
  set pin [lindex $pins $position]

  # the new flop takes the shift data of the pin, and the pin takes the new flop's output
  set shift_net [$pin getNet]
  $pin disconnect
  set scan_in [$inst findITerm SI]
  eco_touch [$scan_in getNet]
  $scan_in disconnect
  $scan_in connect $shift_net
  set output [[$inst findITerm QN] getNet]
  $pin connect $output
  eco_touch $shift_net
  eco_touch $output
  dict set chains $index [linsert $pins $position $scan_in]
  lappend insertions [format "%s into chain %d at %d, %.2f um longer" [$inst getName] $index $position \
    [expr {double($cost) / [$block getDbUnitsPerMicron]}]]
}

# scan enable from the nearest flop of the start, whose net is a leaf of the scan enable's buffer tree
set enable_sources {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [odb::dbBoolProperty_find $inst eco_added] eq "NULL"} {
    lappend enable_sources [list [center_of $inst] [[$inst findITerm SE] getNet]]
  }
}
set enable_nets [dict create]
foreach inst $new_flops {
  set place [center_of $inst]
  set best {}
  foreach source $enable_sources {
    set cost [distance $place [lindex $source 0]]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost [lindex $source 1]]
    }
  }
  set enable [[$inst findITerm SE] getNet]
  eco_touch $enable
  [$inst findITerm SE] disconnect
  [$inst findITerm SE] connect [lindex $best 1]
  eco_touch [lindex $best 1]
  dict incr enable_nets [[lindex $best 1] getName]
}

# shift order checked by tracing the chains again
set lines {}
foreach index $fab_indexes {
  set length [expr {[llength [chain_pins $index]] - 1}]
  lappend lines [format "chain %d: %d flops before, %d after" $index [dict get $before $index] $length]
  if {$length > $chain_limit} {
    error "eco_scan: chain $index holds $length flops, over the limit of $chain_limit"
  }
}
dict for {name count} $enable_nets {
  lappend lines "scan enable net $name takes $count new flops"
}
lappend lines {*}$insertions
eco_report 4_eco_scan.rpt $lines

check_design
save_stage 4_eco_scan
