# times in ps, loads in fF

# clocks
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]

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

# soft-data input, west
set core_ports [at_mean_arrival core_clk]
set sd_inputs [get_ports {sd_valid sd_last sd_data[*]}]
set_input_delay {*}$core_ports -max 425 $sd_inputs
set_input_delay {*}$core_ports -min 0 $sd_inputs
set_output_delay {*}$core_ports -max 425 [get_ports sd_ready]
set_output_delay {*}$core_ports -min 0 [get_ports sd_ready]

# decoded output, east
set_input_delay {*}$core_ports -max 425 [get_ports dec_ready]
set_input_delay {*}$core_ports -min 0 [get_ports dec_ready]
set dec_outputs [get_ports {dec_valid dec_last dec_data[*]}]
set_output_delay {*}$core_ports -max 425 $dec_outputs
set_output_delay {*}$core_ports -min 0 $dec_outputs

# ahb slave, north
set fab_ports [at_mean_arrival fab_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fab_ports -max 1250 $ahb_inputs
set_input_delay {*}$fab_ports -min 0 $ahb_inputs
set_output_delay {*}$fab_ports -max 1250 $ahb_outputs
set_output_delay {*}$fab_ports -min 0 $ahb_outputs

# resets
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock fab_clk 0 [get_ports fab_rst_n]

# each reset is asserted in step with its own clock and released through its two-flop synchronizer, so a one-cycle
# bound on the wire takes the late side; on releases 1.2, 2.2 and 2.3 the reset check (make reset-output-timing) times
# the hold side, lifting these hold exceptions in a session of its own with the reset launched at the mean clock
# arrival, and on releases 1.0, 1.1, 2.0 and 2.1 the hold side is not timed
set_max_delay 943 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]

# scan ports, chains 0 to 37 on the core clock and 38 to 39 on the fabric clock
for {set chain 0} {$chain < 40} {incr chain} {
  set outside [expr {$chain < 38 ? $core_ports : $fab_ports}]
  set_input_delay {*}$outside 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside 0 [get_ports "scan_out\[$chain\]"]
}

# scan data ports are idle in functional mode and are timed in the shift mode
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# clock crossings
# the clocks are asynchronous and every crossing goes through a two-flop synchronizer or is held stable by the enable handshake, so each is bounded to one core period and has no hold check
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
