# release 1.2, release 1.1's copy with ahb_hreadyout high through a fabric reset, laid out again in release 1.0's
# outline and pins
include = "signoff/ldpc_decoder.limits.toml"
design = "ready/design.json"

[vars]
layout = "build/ready/layout"

[files]
synth = "build/ready/synth/ldpc_decoder.v"
def = "$layout/final.def"
gds = "$layout/final.gds"
# release 1.2's hand-off views
[[rebuilt]]
committed = "views/1.2/ldpc_decoder.lef"
built = "$layout/views/ldpc_decoder.lef"

[[rebuilt]]
committed = "views/1.2/ldpc_decoder.*.lib"
built = "$layout/views/ldpc_decoder.*.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.meta", "u_core_reset.rst_n"]
modes = ["func"]
reason = "outside reset pin, asserted in step with core_clk and released through the core reset synchronizer; the hold side of the assertion is timed by the reset check (make reset-output-timing)"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset.meta", "u_fab_reset.rst_n"]
modes = ["func"]
reason = "outside reset pin, asserted in step with fab_clk and released through the fabric reset synchronizer; the hold side of the assertion is timed by the reset check (make reset-output-timing)"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.fab_req", "u_sequencer.ack", "u_sequencer.in_use", "u_output.request", "u_regs.u_done_sync.q", "u_regs.u_fail_sync.q"]
reason = "enable request and acknowledge, in-use flag and the counters' four-phase requests and acknowledges are levels that change only after the other side has answered"

[[crossing]]
scheme = "qualified"
from = ["u_regs.table_flat", "u_regs.limit"]
reason = "the code table and LIMIT are writable only while the synchronized acknowledge and in-use are low, and the core captures them only while its synchronized request and its own in-use flag hold them still"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "an AHB-Lite slave with no burst handling needs only htrans[1], and no register has a field in write data bits 6, 7 or 12 to 31"

# each fault damages one built file in the copy's layout folder, DERIVATIVE=ready makes take the derivative's settings,
# and -o keeps make from rebuilding the stages before it,
# whose databases the copy leaves out
[[fault]]
name = "squeezed_core"
build = "make fault-squeezed-core BUILD_DIR=$layout DERIVATIVE=ready THREADS=4"
command = "make check-floorplan BUILD_DIR=$layout DERIVATIVE=ready THREADS=4 -o $layout/1_floorplan.odb -o $layout/9_repair_timing.odb"
says = "is not near 1.4:1"
release = true
needs = ["$layout/1_floorplan.odb", "$layout/9_repair_timing.odb"]

# the band check stands in the macro stage, and -W reruns that stage on the clean copy as well
[[fault]]
name = "narrow_core"
build = "make fault-narrow-core BUILD_DIR=$layout DERIVATIVE=ready THREADS=4"
command = "make $layout/2_macros.odb BUILD_DIR=$layout DERIVATIVE=ready THREADS=4 -o $layout/1_floorplan.odb -W $layout/2_macros.sum"
says = "outside the core"
release = true
needs = ["$layout/1_floorplan.odb"]

[[fault]]
name = "turned_macro"
build = "make fault-turned-macro BUILD_DIR=$layout DERIVATIVE=ready THREADS=4"
command = "make check-floorplan BUILD_DIR=$layout DERIVATIVE=ready THREADS=4 -o $layout/1_floorplan.odb -o $layout/9_repair_timing.odb"
says = "only R0 and MY leave its M4 pins reachable"
release = true
needs = ["$layout/1_floorplan.odb", "$layout/9_repair_timing.odb"]

[[fault]]
name = "strap_on_bus_stripe"
build = "make fault-strap-on-bus-stripe BUILD_DIR=$layout DERIVATIVE=ready THREADS=4"
command = "make layout-targets BUILD_DIR=$layout DERIVATIVE=ready THREADS=4 -o $layout/14_finish.odb"
says = "reserved M7 tracks carry wires of the block"
release = true
needs = ["$layout/final.odb", "$layout/final.def"]

# sd_valid moved along the west edge, off release 1.0's pin table
[[fault]]
name = "moved_pin"
build = "python3 tests/faults/moved_pin.py $layout/final.def"
command = "make layout-targets BUILD_DIR=$layout DERIVATIVE=ready THREADS=4 -o $layout/14_finish.odb"
says = "does not match the layout"
release = true
needs = ["$layout/final.odb", "$layout/final.def"]

[[fault]]
name = "crowded_route"
build = "make fault-crowded-route BUILD_DIR=$layout DERIVATIVE=ready THREADS=4"
command = "make congestion BUILD_DIR=$layout DERIVATIVE=ready THREADS=4 -o $layout/11_global_route.odb"
says = "over the specification's limit"
release = true
needs = ["$layout/11_global_route.odb"]

[[fault]]
name = "scan_enable_cut"
build = "python3 tests/faults/scan_enable_cut.py $layout/final.v"
command = "make scan-flush BUILD_DIR=$layout DERIVATIVE=ready SIM_DIR=$layout/sim -o $layout/14_finish.odb"
says = "chains broken"
release = true
needs = ["$layout/final.v"]

[[fault]]
name = "reset_cut"
build = "python3 tests/faults/reset_cut.py $layout/final.v"
command = "make xprop BUILD_DIR=$layout DERIVATIVE=ready SIM_DIR=$layout/sim -o $layout/14_finish.odb"
says = "samples of the control outputs wrong or unknown"
release = true
needs = ["$layout/final.v"]

# the core starts a loaded codeword with enable low, which the race trials of the retable run must catch
[[fault]]
name = "start_without_enable"
patch = "tests/faults/start_without_enable.patch"
build = "make ready-src"
fails = "bench:run/test=retable,phase_ps=1234,seed=8"

# an increment on the sample edge dropped, which the sample run's sweep must catch
[[fault]]
patch = "tests/faults/sample_drops_event.patch"
build = "make ready-src"
fails = "bench:run/test=sample,phase_ps=1650,seed=11"

# ahb_hreadyout gated low by the fabric reset again, which the fabric reset run must catch
[[fault]]
name = "ready_low_in_reset"
patch = "tests/faults/ready_low_in_reset.patch"
build = "make ready-src"
fails = "bench:run/test=fabric_reset,phase_ps=1777,seed=6"

# 100 fF on the core reset synchronizer's output net in the slow SPEF, which brings core_rst_n to sd_ready and
# dec_valid after their bound; -o holds the views and parasitics, so that make neither rebuilds the libraries nor
# extracts again over the damaged SPEF
[[fault]]
name = "loaded_reset_net"
build = "python3 tests/faults/loaded_reset_net.py $layout/views/ldpc_decoder.slow.spef"
command = "make reset-output-timing BUILD_DIR=$layout DERIVATIVE=ready THREADS=4 -o $layout/views/ldpc_decoder.slow.lib -o $layout/views/ldpc_decoder.fast.lib -o $layout/views/ldpc_decoder.slow.spef -o $layout/views/ldpc_decoder.fast.spef"
says = "is over the bound of"
release = true
needs = ["$layout/views/ldpc_decoder.v", "$layout/views/ldpc_decoder.slow.spef", "$layout/views/ldpc_decoder.fast.spef", "$layout/views/ldpc_decoder.slow.lib", "$layout/views/ldpc_decoder.fast.lib"]

# a sequencer register that takes core_rst_n straight at its data input, which a reset reaches at the edge that
# launched it: the early side of the reset check must fail at FF; -o holds the views as for loaded_reset_net
[[fault]]
name = "raw_reset_register"
build = "python3 tests/faults/raw_reset_register.py $layout/views/ldpc_decoder.v"
command = "make reset-output-timing BUILD_DIR=$layout DERIVATIVE=ready THREADS=4 -o $layout/views/ldpc_decoder.slow.lib -o $layout/views/ldpc_decoder.fast.lib -o $layout/views/ldpc_decoder.slow.spef -o $layout/views/ldpc_decoder.fast.spef"
says = "early, core_rst_n: hold slack"
release = true
needs = ["$layout/views/ldpc_decoder.v", "$layout/views/ldpc_decoder.slow.spef", "$layout/views/ldpc_decoder.fast.spef", "$layout/views/ldpc_decoder.slow.lib", "$layout/views/ldpc_decoder.fast.lib"]
