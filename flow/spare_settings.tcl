# release 2.2: release 2.1 laid out again with islands of spare cells for metal-only changes

# island grid
# about 25 um in both directions, half that in the fabric register block's region
set spare_pitch 25.0
set spare_reach 30.0

# island mix, all LVT, from the kinds that release 2.1's synthesized netlist uses most
# (scripts/spare_mix.py prints the ranking that this list follows)
set spare_flop_master SDFHx1_ASAP7_75t_L
set spare_flop_count 2
set spare_gates {
  inv0 INVx1_ASAP7_75t_L
  inv1 INVx1_ASAP7_75t_L
  ao32 AO32x1_ASAP7_75t_L
  oa332 OA332x1_ASAP7_75t_L
  and2 AND2x2_ASAP7_75t_L
  or2 OR2x2_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  xor2 XOR2x2_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
}
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_island_width 6.0

# fabric flops that the fabric islands must hold at least, as the spare check asks
set spare_fab_flops 8

# units whose register region must hold an island
set spare_min_unit_registers 50
set spare_unit_quantile 0.1

# the spare step stands between global placement and the scan stitch, so the stage that reads global placement
# reads the spare step's database instead
rename read_stage read_stage_as_built
proc read_stage {stage {corners slow}} {
  read_stage_as_built [expr {$stage eq "6_global_place" ? "6_spares" : $stage}] $corners
}
