source flow/settings.tcl
read_stage 6_global_place

set block [ord::get_db_block]

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_flops_of {clock} {
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# flops that feed an input through at most a few gates
proc source_flops {iterm} {
  set found {}
  set terms [list $iterm]
  for {set depth 0} {$depth < 4 && [llength $terms]} {incr depth} {
    set further {}
    foreach term $terms {
      set net [$term getNet]
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set inst [$other getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend found $inst
        } else {
          lappend further {*}[lmap input [$inst getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }]
        }
      }
    }
    set terms $further
  }
  return $found
}

# chains of one column each, up the west half of the column and down the east half, so both ends face the south edge
proc order_chains {flops count} {
  set flops [lsort -command {apply {{a b} {expr {[lindex [center_of $a] 0] - [lindex [center_of $b] 0]}}}} $flops]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set column [lrange $flops [expr {$chain * [llength $flops] / $count}] [expr {($chain + 1) * [llength $flops] / $count - 1}]]
    set half [expr {[llength $column] / 2}]
    set by_y {apply {{a b} {expr {[lindex [center_of $a] 1] - [lindex [center_of $b] 1]}}}}
    set up [lsort -command $by_y [lrange $column 0 [expr {$half - 1}]]]
    set down [lsort -decreasing -command $by_y [lrange $column $half end]]
    lappend chains [concat $up $down]
  }
  return $chains
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set core_flops [scan_flops_of core_clk]
set fab_flops [scan_flops_of fab_clk]
set chains [concat [order_chains $core_flops $core_chains] [order_chains $fab_flops $fab_chains]]

# first stages of synchronizers, whose data come from a flop of the other domain
set domain [dict create]
foreach inst $core_flops { dict set domain $inst core }
foreach inst $fab_flops { dict set domain $inst fab }
set first_stages {}
foreach inst [concat $core_flops $fab_flops] {
  foreach source [source_flops [$inst findITerm D]] {
    if {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]} {
      lappend first_stages $inst
      break
    }
  }
}
puts "scan_stitch: [llength $first_stages] synchronizer first stages"

set index 0
foreach chain $chains {
  # a chain must not end on a synchronizer's first stage, so the nearest other flop moves to the end
  set last [expr {[llength $chain] - 1}]
  set tail $last
  while {$tail > 0 && [lsearch -exact $first_stages [lindex $chain $tail]] >= 0} {
    incr tail -1
  }
  if {$tail < $last} {
    set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]
  }
  if {[lsearch -exact $first_stages [lindex $chain end]] >= 0} {
    error "scan_stitch: chain $index ends on a synchronizer's first stage"
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "[$inst getName]_scan_q"]
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads [lmap term [$tie_net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if {[llength $loads] == 0} {
      foreach term [$tie_net getITerms] {
        odb::dbInst_destroy [$term getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }

  puts [format "scan_stitch: chain %2d %s %4d flops" $index [expr {$index < $core_chains ? "core" : "fab "}] [llength $chain]]
  if {[llength $chain] > $chain_limit} {
    error "scan_stitch: chain $index holds [llength $chain] flops, over the limit of $chain_limit"
  } elseif {[llength $chain] > $chain_plan} {
    puts "scan_stitch: chain $index holds [llength $chain] flops, over the planned $chain_plan"
  }
  incr index
}

check_design
save_stage 7_scan_stitch
