source flow/settings.tcl
read_stage 2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc port_names {patterns} {
  lsort -dictionary [lmap port [get_ports $patterns] { get_name $port }]
}

proc spread {names layer edge from to} {
  set step [expr {($to - $from) / [llength $names]}]
  set at [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      left   { set location [list 0 $at] }
      bottom { set location [list $at 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set at [expr {$at + $step}]
  }
}

# soft-data input along the channel pair, in bit order
set channel_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend channel_y [expr {double([[$inst getBBox] yMin]) / $dbu}] [expr {double([[$inst getBBox] yMax]) / $dbu}]
  }
}
set sd_names [concat sd_valid sd_last sd_ready [lsort -dictionary [port_names {sd_data[*]}]]]
spread $sd_names $sd_pin_layer left [tcl::mathfunc::min {*}$channel_y] [tcl::mathfunc::max {*}$channel_y]

# south edge: scan pairs in chain order, clock and reset in the middle
set south {}
for {set chain 0} {$chain < $core_chains + $fab_chains} {incr chain} {
  if {$chain == ($core_chains + $fab_chains) / 2} {
    lappend south scan_en core_rst_n core_clk
  }
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread $south $scan_pin_layer bottom [expr {0.05 * $die_width}] [expr {0.95 * $die_width}]

# decoded output at mid-height of the east edge
set dec_names [port_names {dec_*}]
set_io_pin_constraint -pin_names $dec_names \
  -region right:[expr {0.3 * $die_height}]-[expr {0.7 * $die_height}]

# ahb slave and fabric clock in the middle third of the north edge
set ahb_names [concat [port_names {ahb_*}] fab_clk fab_rst_n]
set_io_pin_constraint -pin_names $ahb_names \
  -region top:[expr {$die_width / 3}]-[expr {2 * $die_width / 3}]

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers

save_stage 3_pins
