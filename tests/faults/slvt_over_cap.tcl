source flow/settings.tcl
read_db $::env(FAULT_DB)

# LVT and RVT cells of the same footprint turn SLVT until a third of the cells are
set block [ord::get_db_block]
set db [ord::get_db]
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in $physical_types} continue
  lappend cells $inst
}
set wanted [expr {int(ceil([llength $cells] / 3.0))}]
set swapped 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match *_SL $name]} {
    incr swapped
    continue
  }
  if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin]} continue
  set master [$db findMaster $twin]
  if {$master eq "NULL"} continue
  $inst swapMaster $master
  incr swapped
  if {$swapped >= $wanted} break
}
if {$swapped < $wanted} {
  error "fault: only $swapped of [llength $cells] cells could turn SLVT"
}
puts "fault: $swapped of [llength $cells] cells are SLVT"

write_db $::env(FAULT_DB)
