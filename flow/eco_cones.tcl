source flow/settings.tcl
source flow/eco_settings.tcl
read_libraries
read_verilog $eco_netlist
link_design $top

set block [ord::get_db_block]

set changed {}
set file [open $eco_changed]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend changed [string trim $line]
  }
}
close $file
if {![llength $changed]} {
  error "eco_cones: $eco_changed lists no register"
}

# where a net of the patched netlist comes from, seen from the routed database
proc source_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return [list macro [$inst getName] [[$iterm getMTerm] getName]]
    }
    if {[$master isSequential]} {
      return [list register [$inst getName] [[$iterm getMTerm] getName]]
    }
    return [list cell $inst]
  }
  error "eco_cones: net [$net getName] has no driver"
}

proc data_inputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

# fan-in cones of the changed registers, back to registers, ports and macros
set cells [dict create]
set nets [dict create]
set pending {}
set registers {}
foreach name $changed {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
    error "eco_cones: $name is no register of the patched netlist"
  }
  lappend registers $inst
  lappend pending {*}[lmap iterm [data_inputs $inst] { $iterm getNet }]
}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $nets [$net getName]]} continue
  set source [source_of $net]
  if {[lindex $source 0] eq "cell"} {
    set inst [lindex $source 1]
    dict set cells [$inst getName] [[$inst getMaster] getName]
    dict set nets [$net getName] [list cell [$inst getName]]
    lappend pending {*}[lmap iterm [data_inputs $inst] { $iterm getNet }]
  } else {
    dict set nets [$net getName] $source
  }
}

# connections of every cone net to cone cells and changed registers
# the database keeps the netlist's escapes in names (done_count\[3\]), and so do the new registers
set register_names [dict create]
foreach inst $registers {
  dict set register_names [$inst getName] 1
}
set lines {}
lappend lines "set eco_registers {"
foreach inst $registers {
  set name [$inst getName]
  set pins [lmap iterm [data_inputs $inst] { list [[$iterm getMTerm] getName] [[$iterm getNet] getName] }]
  lappend lines "  [list [list $name [[$inst getMaster] getName] $pins]]"
}
lappend lines "}" "set eco_cells {"
dict for {name master} $cells {
  lappend lines "  [list [list $name $master]]"
}
lappend lines "}" "set eco_nets {"
set leaves 0
dict for {name source} $nets {
  set pins {}
  foreach iterm [[$block findNet $name] getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {[dict exists $cells $inst_name] || ([dict exists $register_names $inst_name] && [$iterm isInputSignal])} {
      lappend pins [list $inst_name [[$iterm getMTerm] getName]]
    }
  }
  if {[lindex $source 0] ne "cell"} {
    incr leaves
  }
  lappend lines "  [list [list $name $source $pins]]"
}
lappend lines "}"

set file [open $eco_cones w]
puts $file [join $lines "\n"]
close $file

set kinds [dict create]
dict for {name source} $nets {
  dict incr kinds [lindex $source 0]
}
puts "eco_cones: [llength $changed] registers, [dict size $cells] cells, [dict size $nets] nets ($kinds)"
