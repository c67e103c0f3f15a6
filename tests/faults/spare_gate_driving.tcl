source flow/settings.tcl
read_db $::env(FAULT_DB)

# one spare gate's input taken off its tie net and onto the output of another gate of the same island
set block [ord::get_db_block]
set gates [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(spare_(core|fab)_x[0-9]{2}_y[0-9]{2})_} [$inst getName] -> island] || [$master isSequential] ||
      [string match TIE* [$master getName]]} continue
  dict lappend gates $island $inst
}

set done 0
foreach island [lsort [dict keys $gates]] {
  set members [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $gates $island]]
  if {[llength $members] < 2} continue
  lassign $members driver load
  set output [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set input [lindex [lmap iterm [$load getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
  if {$output eq "" || $input eq ""} continue

  # the database refuses to change a pin of a dont_touch cell or net, so the marks are lifted for the change and put back
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block fault_spare_driven]
  }
  set tie_net [$input getNet]
  set marked [lmap object [list $driver $load $net $tie_net] {
    expr {$object ne "NULL" && [$object isDoNotTouch] ? $object : [continue]}
  }]
  foreach object $marked {
    $object setDoNotTouch 0
  }
  if {[$output getNet] eq "NULL"} {
    $output connect $net
  }
  $input disconnect
  $input connect $net
  foreach object $marked {
    $object setDoNotTouch 1
  }
  puts [format "fault: %s/%s taken from net %s onto net %s of %s/%s" [$load getName] [[$input getMTerm] getName] \
    [expr {$tie_net eq "NULL" ? "none" : [$tie_net getName]}] [$net getName] [$driver getName] [[$output getMTerm] getName]]
  set done 1
  break
}
if {!$done} {
  error "fault: no island has two spare gates"
}

write_db $::env(FAULT_DB)
