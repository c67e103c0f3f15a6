source scripts/view_session.tcl
read_block
read_sdc $::env(CHECK_SDC)

# a reset falls to the outputs through its synchronizer's asynchronous clear, an arc that the timer skips unless told
set sta_preset_clear_arcs_enabled 1

# port delays and setup uncertainty as the constraints set them
set written $views/check/reset_output.$corner.sdc
file mkdir [file dirname $written]
write_sdc -no_timestamp $written
set channel [open $written]
set lines [split [read $channel] "\n"]
close $channel
file delete $written

proc constraint {pattern what} {
  set values {}
  foreach line $::lines {
    if {[regexp -- $pattern $line -> value]} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    error "reset_output_timing: the constraints give no $what"
  }
  return [tcl::mathfunc::max {*}$values]
}

proc fail {message} {
  lappend ::results "FAIL $message"
  incr ::failures
}

# The outside asserts each reset from an edge of its domain's clock, at the reset pin's input delay, and captures the
# outputs with the same clock, so the clock latency is common to both ends and is left out, as in the constraints'
# bound on the reset inputs. The outputs must then settle within the period less their output delay and the setup
# uncertainty.
set resets {
  core_rst_n u_core_reset core_clk {sd_ready dec_valid}
  fab_rst_n u_fab_reset fab_clk {ahb_hreadyout ahb_hresp}
}
set corner_name [dict get $corner_tags $corner]
set results {}
set failures 0
foreach {reset synchronizer clock outputs} $resets {
  set period [get_property [get_clocks $clock] period]
  set uncertainty [constraint [format {^set_clock_uncertainty -setup (\S+) (?:\[get_clocks \{)?%s(?:\}\])?$} $clock] \
    "setup uncertainty on $clock"]
  set input_delay [constraint [format {^set_input_delay (\S+) -clock \[get_clocks \{%s\}\] (?:-rise |-fall )?(?:-max )?(?:-add_delay )?(?:-reference_pin \[get_pins \{\S+\}\] )?\[get_ports \{%s\}\]$} \
    $clock $reset] "input delay on $reset against $clock"]

  foreach output $outputs {
    set output_delay [constraint [format {^set_output_delay (\S+) -clock \[get_clocks \{%s\}\] (?:-rise |-fall )?-max (?:-add_delay )?(?:-reference_pin \[get_pins \{\S+\}\] )?\[get_ports \{%s\}\]$} \
      $clock $output] "maximum output delay on $output against $clock"]
    set bound [expr {$period - $output_delay - $uncertainty}]

    set ends [find_timing_paths -from [get_ports $reset] -to [get_ports $output] -path_delay max]
    if {![llength $ends]} {
      fail "$corner_name $output: no path from $reset"
      continue
    }

    set points [get_property [lindex $ends 0] points]
    set pins [lmap point $points { get_property $point pin }]
    set launch [get_property [lindex $points 0] arrival]
    set path_delay [expr {[get_property [lindex $points end] arrival] - $launch}]
    set first [get_full_name [lindex $pins 0]]
    set last [get_full_name [lindex $pins end]]
    if {$first ne $reset || $last ne $output} {
      error "reset_output_timing: the path to $output runs from $first to $last"
    }
    if {abs($launch - $input_delay) > 0.01} {
      error "reset_output_timing: the path from $reset starts at $launch ps, not at its input delay of $input_delay ps"
    }

    # register arcs taken on the way, which must be the synchronizer's clear and nothing else
    set clears {}
    foreach from_pin [lrange $pins 0 end-1] to_pin [lrange $pins 1 end] {
      if {[get_property $from_pin direction] ne "input" || [get_property $to_pin direction] ne "output"} continue
      if {[$from_pin is_top_level_port] || [$from_pin instance] ne [$to_pin instance]} continue
      with_output_to_variable edges [list report_edges -from $from_pin -to $to_pin]
      if {[string match "*Reg Set/Clr*" $edges]} {
        lappend clears "[get_full_name $from_pin] to [$to_pin port_name]"
      } elseif {![string match "*combinational*" $edges]} {
        error "reset_output_timing: the path to $output takes a register arc at [get_full_name $from_pin]"
      }
    }
    if {[llength $clears] != 1 || ![string match "$synchronizer\[./\]*" [lindex $clears 0]]} {
      fail "$corner_name $output: the path from $reset passes the clear pins {$clears}, not one of $synchronizer"
      continue
    }

    # the path as the timer reports it, for the log; the report frees the path objects above
    puts "$corner_name, $reset to $output:"
    report_checks -from [get_ports $reset] -to [get_ports $output] -path_delay max -fields {input_pin} -digits 2

    set total [expr {$input_delay + $path_delay}]
    lappend results [format "%s %s: from %s through %s, input delay %.1f ps, path %.1f ps, bound %.1f ps (%.0f - %.0f - %.0f), margin %.1f ps" \
      $corner_name $output $reset [lindex $clears 0] $input_delay $path_delay $bound $period $output_delay $uncertainty \
      [expr {$bound - $total}]]
    if {$total > $bound} {
      fail [format "%s %s: input delay plus path %.1f ps is over the bound of %.1f ps" $corner_name $output $total $bound]
    }
  }
}

# The early side. The constraints take the hold check off the reset inputs, since the synchronizers release the
# reset. Their assertion must still reach no register at the edge that launched it: with the outside's launch put at
# the mean clock arrival, as for the other ports, and the constraints' input delay, every hold check that the reset
# reaches must be met, except the removal checks at the synchronizer's own clear pins, which time the release that
# the two flops take in step.
foreach {reset synchronizer clock outputs} $resets {
  set input_delay [constraint [format {^set_input_delay (\S+) -clock \[get_clocks \{%s\}\] (?:-rise |-fall )?(?:-min )?(?:-add_delay )?(?:-reference_pin \[get_pins \{\S+\}\] )?\[get_ports \{%s\}\]$} \
    $clock $reset] "input delay on $reset against $clock"]
  unset_path_exceptions -hold -from [get_ports $reset]
  unset_input_delay -clock [get_clocks $clock] [get_ports $reset]
  set_input_delay {*}[at_mean_arrival $clock] $input_delay [get_ports $reset]

  set checked 0
  set left_out {}
  set worst {}
  set through_clear 0
  foreach path [find_timing_paths -from [get_ports $reset] -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set end_name [get_full_name $end]
    set slack [get_property $path slack]
    set pins [lmap point [get_property $path points] { get_property $point pin }]
    if {[string match "$synchronizer\[./\]*" $end_name]} {
      set instance [$end instance]
      set clear 0
      foreach output [get_pins -of_objects $instance -filter "direction == output"] {
        with_output_to_variable edges [list report_edges -from $end -to $output]
        if {[string match "*Reg Set/Clr*" $edges]} {
          set clear 1
        }
      }
      if {$clear} {
        lappend left_out $end_name
        continue
      }
    }
    incr checked
    foreach pin $pins {
      if {[string match "$synchronizer\[./\]*" [get_full_name $pin]] && [get_property $pin direction] eq "output"} {
        incr through_clear
        break
      }
    }
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack $end_name [expr {[get_property [lindex [get_property $path points] end] arrival] \
        - [get_property [lindex [get_property $path points] 0] arrival]}]]
    }
  }
  if {!$checked} {
    fail "$corner_name early, $reset: no hold check reached"
    continue
  }
  lassign $worst slack end_name path_delay
  lappend results [format "%s early, %s: %d hold checks reached, %d of them through %s, worst slack %.1f ps at %s (path %.1f ps from an input delay of %.1f ps at the mean clock arrival); left to the synchronizer: %s" \
    $corner_name $reset $checked $through_clear $synchronizer $slack $end_name $path_delay $input_delay [join $left_out ", "]]
  if {$slack < 0} {
    puts "$corner_name early, $reset to $end_name:"
    report_checks -from [get_ports $reset] -to [get_pins $end_name] -path_delay min -fields {input_pin} -digits 2
    fail [format "%s early, %s: hold slack %.1f ps at %s" $corner_name $reset $slack $end_name]
  }
}

if {$failures} {
  lappend results "$failures failures"
} else {
  lappend results "PASS reset to output and early side, $corner_name"
}
set channel [open $::env(CHECK_OUT) w]
puts $channel [join $results "\n"]
close $channel
puts [join $results "\n"]
exit [expr {$failures > 0}]
