set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# slow corner libraries, macros last
foreach vt $::env(SYNTH_VT) {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {SLVT SL LVT L RVT R} $vt]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}

# cells kept out
# plain flops are swapped for scan flops in layout, so only types with a scan twin may be used
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHLx* DLLx* ICGx2p67DC* ICGx4DC* ICGx5p33DC* ICGx6p67DC* ICGx8DC*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_results > $out/synth.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $::env(SYNTH_NETLIST)
