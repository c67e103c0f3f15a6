# times in ps, loads in fF

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode holds scan enable high
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM macros come with a typical view only, so their own delays take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl

# port groups by domain, with scan chains 0 to 37 on the core clock and 38 to 39 on the fabric clock
set core_inputs [get_ports {sd_valid sd_last sd_data[*] dec_ready scan_en core_rst_n}]
set core_outputs [get_ports {sd_ready dec_valid dec_last dec_data[*]}]
set fab_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*] fab_rst_n}]
set fab_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
for {set chain 0} {$chain < 40} {incr chain} {
  set side [expr {$chain < 38 ? "core" : "fab"}]
  set ${side}_inputs [concat [set ${side}_inputs] [get_ports "scan_in\[$chain\]"]]
  set ${side}_outputs [concat [set ${side}_outputs] [get_ports "scan_out\[$chain\]"]]
}

# port budgets
set core_ports [at_mean_arrival core_clk]
set_input_delay {*}$core_ports -max 2500 $core_inputs
set_input_delay {*}$core_ports -min 0 $core_inputs
set_output_delay {*}$core_ports -max 2500 $core_outputs
set_output_delay {*}$core_ports -min 0 $core_outputs
set fab_ports [at_mean_arrival fab_clk]
set_input_delay {*}$fab_ports -max 2500 $fab_inputs
set_input_delay {*}$fab_ports -min 0 $fab_inputs
set_output_delay {*}$fab_ports -max 2500 $fab_outputs
set_output_delay {*}$fab_ports -min 0 $fab_outputs

# the tester holds both resets released while it shifts
set_case_analysis 1 [get_ports {core_rst_n fab_rst_n}]

# clock crossings
# the clocks stay asynchronous in shift and every chain keeps to one domain, so the functional crossings keep a one-period bound and no hold check
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
