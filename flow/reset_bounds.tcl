# reset to output
# the constraints bound each reset input by its period alone, so the repair stages see its fall through the
# synchronizer's clear to the gated outputs only with the clear arcs followed and these bounds, which are the
# project's (period less output delay and setup uncertainty) less reset_output_margin ps for sign-off's extraction;
# they stay in layout, and make reset-output-timing holds the released layout to the project's bounds
set reset_output_margin 15
set setup_uncertainty 30
set reset_outputs {
  core_rst_n core_clk {sd_ready dec_valid}
  fab_rst_n fab_clk {ahb_hreadyout ahb_hresp}
}
rename read_constraints read_constraints_as_released
proc read_constraints {} {
  read_constraints_as_released
  set ::sta_preset_clear_arcs_enabled 1
  foreach {reset clock outputs} $::reset_outputs {
    set period [get_property [get_clocks $clock] period]
    set bound [expr {$period - $::setup_uncertainty - $::reset_output_margin}]
    set_max_delay $bound -ignore_clock_latency -from [get_ports $reset] -to [get_ports $outputs]
  }
}
