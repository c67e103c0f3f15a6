source flow/settings.tcl
source flow/eco_settings.tcl
read_stage 4_eco_scan

set block [ord::get_db_block]

# leaves of the fabric clock's tree, each with the place of its buffer
set leaves [dict create]
set fanout_before [dict create]
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_fab_clk [$net getName]]} continue
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  if {[llength $drivers] != 1} {
    error "eco_clock: leaf [$net getName] has [llength $drivers] drivers"
  }
  dict set leaves $net [center_of [[lindex $drivers 0] getInst]]
  dict set fanout_before [$net getName] [expr {[llength [$net getITerms]] - 1}]
}
if {![dict size $leaves]} {
  error "eco_clock: no leaf of the fabric clock's tree"
}
puts "eco_clock: [dict size $leaves] leaves of the fabric clock"

# each new flop moves from the clock's root to the nearest leaf that has room, and the tree is not rebuilt
# pairs are taken nearest first, and a leaf stops taking flops at its limit of sinks
set root [[$block findBTerm fab_clk] getNet]
set pairs {}
foreach inst [eco_added_flops $block] {
  if {[[$inst findITerm CLK] getNet] ne $root} {
    error "eco_clock: [$inst getName] is not on the clock's root"
  }
  set place [center_of $inst]
  dict for {net spot} $leaves {
    lappend pairs [list [distance $place $spot] $inst $net]
  }
}
set sinks $fanout_before
set taken [dict create]
set placed [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair cost inst net
  if {[dict exists $placed $inst] || [dict get $sinks [$net getName]] >= $eco_leaf_sinks} continue
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect $net
  eco_touch $net
  dict set placed $inst 1
  dict incr sinks [$net getName]
  dict lappend taken [$net getName] [format "%s %.2f um" [$inst getName] [expr {double($cost) / [$block getDbUnitsPerMicron]}]]
}
if {[dict size $placed] != [llength [eco_added_flops $block]]} {
  error "eco_clock: the leaves have no room for every new flop"
}

set lines [list "[llength [eco_added_flops $block]] new flops on [dict size $taken] leaves of the fabric clock"]
lappend lines [format "%-28s %6s %6s" leaf before after]
dict for {name flops} $taken {
  set before [dict get $fanout_before $name]
  lappend lines [format "%-28s %6d %6d" $name $before [expr {$before + [llength $flops]}]]
}
dict for {name flops} $taken {
  foreach flop $flops {
    lappend lines "$name: $flop from its buffer"
  }
}
eco_report 5_eco_clock.rpt $lines

check_design
save_stage 5_eco_clock
