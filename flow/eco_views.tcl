# the router's own extraction gives about 12% more wire capacitance than sign-off's, which hid the ECO's
# read path behind a 32 ps setup miss, so release 1.1's views read the parasitics that flow/extract.tcl
# wrote from the final DEF, and the release's view script runs unchanged around them
proc extract_parasitics {args} {}
proc write_spef {args} {}
source flow/views.tcl
