source scripts/view_session.tcl
set mode $::env(VIEW_MODE)
read_block
read_sdc $::env(MODE_SDC)

# the constraints as read, port delays still against a register's clock pin
set effective $views/$mode.$corner.effective.sdc
write_sdc -no_timestamp $effective
set channel [open $effective]
set lines [split [read $channel] "\n"]
close $channel
file delete $effective

# early and late arrival of the rising clock at each reference pin, as the timer takes them for -min and -max
set arrivals {}
foreach line $lines {
  if {![regexp -- {-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} continue
  if {[dict exists $arrivals $clock $pin]} continue
  with_output_to_variable report [list report_arrival -digits 6 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late]} {
    error "hand_off_sdc: no rising arrival of $clock at $pin"
  }
  dict set arrivals $clock $pin [dict create min $early max $late]
  puts [format "%s %s: %s arrives at %s from %.3f to %.3f ps" $mode $corner $clock $pin $early $late]
}
if {![dict size $arrivals]} {
  error "hand_off_sdc: the constraints of $mode refer no port delay to a clock pin"
}

# port delays move by the arrival at their reference pin, inputs later and outputs earlier
set resolved {}
foreach line $lines {
  if {[regexp -- {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (-min |-max )?(.*)-reference_pin \[get_pins \{(\S+)\}\] (.*)$} \
      $line -> direction delay clock side between pin ports]} {
    set sides [expr {$side eq "" ? {min max} : [string range $side 1 end-1]}]
    foreach side $sides {
      set shift [dict get $arrivals $clock $pin $side]
      set moved [expr {$direction eq "input" ? $delay + $shift : $delay - $shift}]
      lappend resolved [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] -%s %s%s" $direction $moved $clock $side $between $ports]
    }
    continue
  } elseif {[string match "*-reference_pin*" $line]} {
    error "hand_off_sdc: a reference pin is left in: $line"
  }
  lappend resolved $line
}

set channel [open $views/$top.$mode.$corner.sdc w]
puts $channel "# mode $mode at the [dict get $corner_tags $corner] corner, generated from the final layout by make views (scripts/hand_off_sdc.tcl)"
puts $channel "# times in ps, loads in fF"
dict for {clock pins} $arrivals {
  dict for {pin times} $pins {
    puts $channel [format "# %s port delays count from its clock arrival at %s, early %.3f and late %.3f ps" \
      $clock $pin [dict get $times min] [dict get $times max]]
  }
}
puts $channel [join $resolved "\n"]
close $channel
