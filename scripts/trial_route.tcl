source flow/settings.tcl
read_libraries
read_db $::env(CHECK_DB)
read_sdc $func_sdc
set_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# every pin, those of the macros included, needs an access point on its own layer
pin_access

global_route -allow_congestion -verbose -congestion_report_file $build/trial_congestion.rpt
write_guides $build/trial_route.guide

# macro pins without an access point
set missing 0
set counted 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    incr counted
    if {[llength [$iterm getPrefAccessPoints]] == 0} {
      puts "no access point: [$inst getName]/[[$iterm getMTerm] getName]"
      incr missing
    }
  }
}
puts "macro pins: $counted connected, $missing without an access point"
if {$missing} {
  error "trial_route: $missing macro pins have no access point"
}
