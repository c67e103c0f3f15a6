# the net that a cell of one input and one output (a buffer or an inverter) drives, or NULL for any other cell
proc through_net {inst} {
  set inputs [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
  set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    return [[lindex $outputs 0] getNet]
  }
  return NULL
}

# scan chains, traced from a net through buffers and inverters to the scan inputs that it reaches
proc next_on_chain {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          if {[[$iterm getMTerm] getName] eq "SI"} { lappend found $inst }
          continue
        }
        set next [through_net $inst]
        if {$next ne "NULL"} {
          lappend further $next
        }
      }
    }
    set nets $further
  }
  return $found
}
