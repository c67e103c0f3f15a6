source flow/settings.tcl
read_stage 4_grid

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# plain flops to scan flops of the same drive and Vt
# SDFH has the pins of DFFHQN and adds SE and SI, and both give QN, so the data path keeps its polarity
# flops with an asynchronous set or clear (the reset synchronizers) have no scan twin and stay off the chains
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> kind suffix]} continue
  if {![dict exists $scan_master_map $kind]} continue
  set scan_master [$db findMaster [dict get $scan_master_map $kind]_$suffix]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped"

# the new instances join the supplies by the rules of the grid stage
global_connect

save_stage 5_scan_swap
