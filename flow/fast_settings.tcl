# release 2.1: release 2.0's outline and floorplan at a core clock of 833 ps
set func_sdc constraints/func_fast.sdc

# outline and pins held to release 2.0's
set frozen_die_size {220.320 157.950}
set held_pin_lef views/2.0/ldpc_decoder.lef

# SLVT stays out of repair, the clock tree and fill, and enters only by the bounded swap
set slvt_pattern *_ASAP7_75t_SL
lappend dont_use_cells $slvt_pattern
set fill_cells [lsearch -all -inline -not -glob $fill_cells $slvt_pattern]

# bounded Vt swap
# every setup repair is followed by a swap of the cells on the paths that still fail, worst first, one flavour step at
# a time to a twin of the same footprint: RVT to LVT freely, and LVT to SLVT up to a share of the cells under the
# specification's 32%; registers, clock gates and ties keep their flavour, and where the fast corner is loaded a cell
# whose pins have less than vt_hold_room ps of hold slack is passed over, since the faster twin takes hold slack away
set slvt_cap 0.30
set vt_hold_room 10.0
set vt_rounds 40
set vt_kept_masters {DFF* SDF* ICG* DHL* DLL* ASYNC_* TIE*}
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}

proc cell_counts {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in $::physical_types} continue
    incr cells
    if {[string match $::slvt_pattern [$master getName]]} {
      incr slvt
    }
  }
  list $cells $slvt
}

proc faster_twin {master} {
  if {[lsearch -glob $::vt_kept_masters $master] >= 0} {
    return ""
  }
  if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin] && ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
    return ""
  }
  expr {[llength [get_lib_cells -quiet */$twin]] ? $twin : ""}
}

proc hold_room {inst} {
  if {[llength [sta::corners]] < 2} {
    return 1
  }
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $::vt_hold_room} {
      return 0
    }
  }
  return 1
}

proc vt_swap {} {
  lassign [cell_counts] cells slvt
  set room [expr {int($::slvt_cap * $cells) - $slvt}]
  set lvt 0
  set added 0
  set tried [dict create]
  for {set round 0} {$round < $::vt_rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    if {![llength $ends]} break
    set changed 0
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst eq ""} continue
        set master [get_property $inst ref_name]
        set twin [faster_twin $master]
        set step "[get_full_name $inst] $twin"
        if {$twin eq "" || [dict exists $tried $step]} continue
        dict set tried $step 1
        set to_slvt [string match $::slvt_pattern $twin]
        if {$to_slvt && $room <= 0 || ![hold_room $inst]} continue
        replace_cell [get_full_name $inst] $twin
        incr changed
        if {$to_slvt} {
          incr added
          incr room -1
        } else {
          incr lvt
        }
      }
    }
    puts [format "vt swap round %d: %d cells, worst slack %.1f ps" $round $changed [sta::worst_slack -max]]
    if {!$changed} break
  }
  lassign [cell_counts] cells slvt
  puts [format "vt swap: %d cells to LVT, %d to SLVT, SLVT %d of %d cells (%.2f%%), cap %.0f%%" \
    $lvt $added $slvt $cells [expr {100.0 * $slvt / $cells}] [expr {100 * $::slvt_cap}]]
}

rename repair_timing stock_repair_timing
proc repair_timing {args} {
  stock_repair_timing {*}$args
  if {"-setup" in $args && [sta::worst_slack -max] < 0} {
    vt_swap
    if {[sta::worst_slack -max] < 0} {
      stock_repair_timing {*}$args
    }
  }
}
