source flow/settings.tcl
read_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set middle_y [expr {($core_ly + $core_uy) / 2}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc snap {value grid} {
  expr {$grid * floor($value / $grid + 0.5)}
}

proc snap_up {value grid} {
  expr {$grid * ceil($value / $grid - 1e-6)}
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# checked on the snapped location, since the snap can carry a macro past a core edge that the unsnapped sizes clear
proc inside_core {inst x y width height} {
  if {$x < $::core_lx || $x + $width > $::core_ux || $y < $::core_ly || $y + $height > $::core_uy} {
    error [format "macros: %s would lie at (%.3f %.3f) to (%.3f %.3f) um, outside the core (%.3f %.3f) to (%.3f %.3f) um" \
      [$inst getName] $x $y [expr {$x + $width}] [expr {$y + $height}] $::core_lx $::core_ly $::core_ux $::core_uy]
  }
}

# a facing pair has the first macro mirrored, so both pin edges face the logic between them
proc place_pair {pair left_x bottom_y gap} {
  lassign $pair west east
  lassign [size_of $west] width height
  set y [snap $bottom_y $::macro_grid_y]
  set x_west [snap_up $left_x $::macro_grid_x]
  set x_east [snap_up [expr {$x_west + $width + $gap}] $::macro_grid_x]
  foreach inst $pair x [list $x_west $x_east] {
    inside_core $inst $x $y $width $height
  }
  place_macro -macro_name [$west getName] -location [list $x_west $y] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list $x_east $y] -orientation R0 -exact
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM
  list $x_west [expr {$x_east + $width}]
}

# pair bank macros by their shared read address
proc bank_pairs {macros} {
  set groups [dict create]
  foreach inst $macros {
    set net [[$inst findITerm {raddr_in[0]}] getNet]
    dict lappend groups [expr {$net eq "NULL" ? [$inst getName] : [$net getName]}] $inst
  }
  set pairs [dict values $groups]
  if {[llength $pairs] != [llength $macros] / 2 || [lsearch -not [lmap pair $pairs { llength $pair }] 2] >= 0} {
    puts "macros: bank pairs taken by name order"
    set pairs {}
    foreach {first second} $macros {
      lappend pairs [list $first $second]
    }
  }
  lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $pairs
}

# channel macros at mid-west with the loader between them
set channel [macros_of fakeram_256x128]
lassign [size_of [lindex $channel 0]] channel_width channel_height
lassign [place_pair $channel $core_lx [expr {$middle_y - $channel_height / 2}] $channel_gap] channel_lx channel_ux

# bank pairs in a band across mid-height east of the channel pair, or as a 2 x 2 block against it
set banks [bank_pairs [macros_of fakeregfile_64x64]]
lassign [size_of [lindex $banks 0 0]] bank_width bank_height
if {$macro_plan eq "band"} {
  set pair_width [expr {2 * $bank_width + $bank_gap}]
  set left_over [expr {$core_ux - $channel_ux - [llength $banks] * $pair_width}]
  if {$left_over < 0} {
    error [format "macros: the bank band needs %.3f um more core width than the core's, outside the core" [expr {-$left_over}]]
  }
  set x [expr {$channel_ux + $band_west_share * $left_over}]
  foreach pair $banks {
    lassign [place_pair $pair $x [expr {$middle_y - $bank_height / 2}] $bank_gap] pair_lx x
  }
  puts [format "macros: %d channel, %d bank pairs in a band to x %.3f um, %.1f um east of it" \
    [llength $channel] [llength $banks] $x [expr {$core_ux - $x}]]
} else {
  # two pairs above and two below a channel for the crossbar
  set block_lx $channel_ux
  set lower_y [expr {$middle_y - $network_gap / 2 - $bank_height}]
  set upper_y [expr {$middle_y + $network_gap / 2}]
  set x $block_lx
  foreach pair [lrange $banks 0 1] {
    lassign [place_pair $pair $x $upper_y $bank_gap] pair_lx x
  }
  set x $block_lx
  foreach pair [lrange $banks 2 3] {
    lassign [place_pair $pair $x $lower_y $bank_gap] pair_lx x
  }
  puts [format "macros: %d channel, %d bank pairs in a 2 x 2 block from x %.3f to %.3f um, %.1f um east of it" \
    [llength $channel] [llength $banks] $block_lx $x [expr {$core_ux - $x}]]
}

# rows beside the channel pair kept free in global placement, so that the column units stay east of it
# the blockage is soft, since the taps in these rows are fixed and a hard one fails the placement check
set channel_ly [tcl::mathfunc::min {*}[lmap inst $channel { expr {double([[$inst getBBox] yMin]) / $dbu} }]]
set channel_uy [tcl::mathfunc::max {*}[lmap inst $channel { expr {double([[$inst getBBox] yMax]) / $dbu} }]]
foreach side $channel_keepouts {
  switch $side {
    below { set box [list $core_lx $core_ly $channel_ux [expr {$channel_ly - $macro_halo}]] }
    above { set box [list $core_lx [expr {$channel_uy + $macro_halo}] $channel_ux $core_uy] }
  }
  create_blockage -region $box -soft
  puts [format "macros: rows %s the channel pair kept free, (%.1f %.1f) to (%.1f %.1f) um" $side {*}$box]
}

# halos and pin strips
# rows stop short of each macro, and a thin strip beside the pin edge, clear of the endcaps, is held at low density so hold buffers find room after the tree
foreach inst [concat $channel {*}$banks] {
  set box [$inst getBBox]
  set lx [expr {double([$box xMin]) / $dbu}]
  set ux [expr {double([$box xMax]) / $dbu}]
  set ly [expr {double([$box yMin]) / $dbu}]
  set uy [expr {double([$box yMax]) / $dbu}]
  set near [expr {$macro_halo + $endcap_room}]
  if {[$inst getOrient] eq "MY"} {
    set strip [list [expr {$ux + $near}] $ly [expr {$ux + $near + $pin_strip_width}] $uy]
  } else {
    set strip [list [expr {$lx - $near - $pin_strip_width}] $ly [expr {$lx - $near}] $uy]
  }
  create_blockage -region $strip -max_density $pin_strip_density
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# rows shorter than the tap distance, as between facing macros, get endcaps alone, and sign-off found their n-wells untapped, so each gets a tap of its own in the middle
set tap_master [[ord::get_db] findMaster $tap_cell]
set site_dbu [expr {round($site_width * $dbu)}]
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] >= round($tap_distance * $dbu)} continue
  set x [expr {[$box xMin] + ([$box dx] / 2 / $site_dbu) * $site_dbu}]
  set tap [odb::dbInst_create $block $tap_master "TAP_short_row_$short_rows"]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus LOCKED
  incr short_rows
}
puts "macros: $short_rows taps in short rows"

save_stage 2_macros
