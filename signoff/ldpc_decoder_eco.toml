# the frozen table against release 1.0's routed layout is generated from the ECO's change reports (make eco-frozen-table)
include = ["signoff/ldpc_decoder.limits.toml", "signoff/ldpc_decoder_eco.frozen.toml"]
design = "eco/design.json"

[vars]
layout = "build/eco/layout"

[files]
synth = "build/eco/synth/ldpc_decoder.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# release 1.1's hand-off views
[[rebuilt]]
committed = "views/1.1/ldpc_decoder.lef"
built = "$layout/views/ldpc_decoder.lef"

[[rebuilt]]
committed = "views/1.1/ldpc_decoder.*.lib"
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
reason = "outside reset pin, asserted in step with core_clk and released through the core reset synchronizer; the hold side of the assertion is not timed on this release's layout"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset.meta", "u_fab_reset.rst_n"]
modes = ["func"]
reason = "outside reset pin, asserted in step with fab_clk and released through the fabric reset synchronizer; the hold side of the assertion is not timed on this release's layout"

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


# targets of the ECO, derived in the specification (section ECO 1, Targets) before its first run
[[goal]]
figure = "cells_added"
max = 1283

[[goal]]
figure = "cells_removed"
max = 970

[[goal]]
figure = "cells_resized"
max = 8

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3500

# an increment on the sample edge dropped, which the sample run's sweep must catch
[[fault]]
patch = "tests/faults/sample_drops_event.patch"
build = "make eco-src"
fails = "bench:run/test=sample,phase_ps=1650,seed=11"
