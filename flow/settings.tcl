set top ldpc_decoder
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# libraries
set vt_list $::env(VT_LIST)
set macro_masters {fakeregfile_64x64 fakeram_256x128}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vt_list { string cat $platform/lef/asap7sc7p5t_28_ [string map {SLVT SL LVT L RVT R} $vt] _1x_220121a.lef }]
set macro_lefs [lmap macro $macro_masters { string cat $platform/lef/ $macro .lef }]
set lib_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
set corner_tags {slow SS fast FF}
set func_sdc constraints/func.sdc
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHLx* DLLx* ICGx2p67DC* ICGx4DC* ICGx5p33DC* ICGx6p67DC* ICGx8DC*}

# floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set target_utilization 0.46
set aspect_ratio 1.4
set core_margin 1.080
set frozen_core_size {203.796 145.530}

# macros
set macro_plan block
set channel_keepouts {}
set macro_grid_x 0.432
set macro_grid_y 2.160
set channel_gap 20.0
set bank_gap 34.0
set network_gap 28.0
set macro_halo 2.0
set pin_strip_width 3.0
set endcap_room 0.216
set pin_strip_density 30
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set pin_hor_layers {M4}
set pin_ver_layers {M5}
set sd_pin_layer M6
set scan_pin_layer M5

# power grid and layers
set signal_layers M2-M7
set clock_layers M4-M7
set bus_layer M7
set bus_share [expr {1.0 / 3}]
set bus_stripe_tracks 16
set strap_width 0.5
set strap_gap 1.0
set strap_row_width 0.128
set strap_row_repeat 2
set stack_cut_pitch 0.114

# scan
set core_chains 38
set fab_chains 2
set chain_limit 800
set chain_plan 700
set scan_master_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# placement
set place_density 0.60

# finishing
set fill_cells {}
foreach vt $vt_list {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_[string map {SLVT SL LVT L RVT R} $vt]
  }
}

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set macro_clock_buffer BUFx8_ASAP7_75t_L
set clock_wire_layer M5
set clock_skew 30
set hold_margin 5

proc run_hook {name} {
  if {[info procs ::hook_$name] ne ""} {
    ::hook_$name
  }
}

proc corner_libs {corner} {
  set libs {}
  set tag [dict get $::corner_tags $corner]
  foreach vt $::vt_list {
    dict for {group date} $::lib_dates {
      set name $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib
      lappend libs [expr {[file exists $name] ? $name : "$name.gz"}]
    }
  }
  foreach macro $::macro_masters {
    lappend libs $::platform/lib/NLDM/$macro.lib
  }
  return $libs
}

proc read_libraries {{corners slow}} {
  foreach lef [list $::tech_lef {*}$::cell_lefs {*}$::macro_lefs] {
    read_lef $lef
  }
  if {[llength $corners] == 1} {
    foreach lib [corner_libs $corners] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_constraints {} {
  read_sdc $::func_sdc
  # scan enable is left free in layout and timed on both clocks, so that its tree is built and the shift paths get hold repair
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival fab_clk] 0 -add_delay [get_ports scan_en]
  unset_path_exceptions -from [get_ports {scan_in[*]}]
  unset_path_exceptions -to [get_ports {scan_out[*]}]
}

proc check_design {} {
  # input ports that drive nothing are listed as unconstrained endpoints too, and are passed over
  with_output_to_variable report { check_setup -verbose }
  set faults {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || ([string match "  *" $line] && [llength [get_ports -quiet $name]] &&
        [get_property [get_ports $name] direction] eq "input")} continue
    lappend faults $line
  }
  if {[llength [lsearch -all -inline -not $faults "Warning: There are * unconstrained endpoints."]]} {
    puts [join $faults "\n"]
    error "check_design: the constraints leave endpoints untimed or clocks missing"
  }
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "check_design: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
        incr open
      }
    }
  }
  if {$open} {
    error "check_design: $open supply pins unconnected"
  }
}

proc set_rc {} {
  source $::platform/setRC.tcl
  # the platform gives M8 and M9 no resistance, which stops drop analysis, so the extraction rules' values go in
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.6e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.6e-01
}

proc read_stage {stage {corners slow}} {
  read_libraries $corners
  read_db $::build/$stage.odb
  read_constraints
  set_rc
  set_dont_use $::dont_use_cells
  run_hook read
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
}

# a derivative's own settings, named by the make rules of its layout
if {[info exists ::env(FLOW_SETTINGS)]} {
  foreach file $::env(FLOW_SETTINGS) {
    source $file
  }
}

if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
