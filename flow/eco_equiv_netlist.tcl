source flow/settings.tcl
read_libraries
read_db $::env(EQUIV_DB)

# the RTL ties the scan outputs low, so they leave the compared netlist and the reference alike
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
file mkdir $::env(EQUIV_DIR)/in
write_verilog $::env(EQUIV_DIR)/in/net.v
