source flow/settings.tcl
read_stage 2_macros

# every signal pin takes its shape in the held views, so that the layout drops into the place of the release it holds
set channel [open $held_pin_lef]
set lef [read $channel]
close $channel
set placed 0
set name ""
foreach line [split $lef "\n"] {
  if {[regexp {^  PIN (\S+)$} $line - name]} {
    set use ""
    set layer ""
    continue
  }
  if {$name eq ""} continue
  regexp {^\s+USE (\S+) ;} $line - use
  regexp {^\s+LAYER (\S+) ;} $line - layer
  if {$use ne "SIGNAL" || ![regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line - x1 y1 x2 y2]} continue
  if {[llength [get_ports -quiet $name]] != 1} {
    error "held_pins: $held_pin_lef has pin $name, which the netlist lacks"
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  incr placed
  set name ""
}
set ports [llength [get_ports *]]
if {$placed != $ports} {
  error "held_pins: $placed pins placed from $held_pin_lef, the netlist has $ports ports"
}
puts "held_pins: $placed pins at the places of $held_pin_lef"

save_stage 3_pins
