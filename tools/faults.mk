# faults for the sign-off's faults check, each damaging one built database of the copy in place
.PHONY: fault-squeezed-core fault-narrow-core fault-turned-macro fault-strap-on-bus-stripe fault-crowded-route fault-slvt-over-cap \
  fault-spare-gate-driving

# an outline drawn from a wrong aspect ratio, and one too narrow for the channel pair and bank block
fault-squeezed-core:
	CORE_SCALE="1 0.8" FAULT_DB=$(BUILD_DIR)/1_floorplan.odb $(PNR) tests/faults/shrunk_core.tcl

fault-narrow-core:
	CORE_SCALE="0.75 1" FAULT_DB=$(BUILD_DIR)/1_floorplan.odb $(PNR) tests/faults/shrunk_core.tcl

fault-turned-macro:
	FAULT_DB=$(BUILD_DIR)/9_repair_timing.odb $(PNR) tests/faults/turned_macro.tcl

fault-strap-on-bus-stripe:
	FAULT_DB=$(BUILD_DIR)/final.odb $(PNR) tests/faults/strap_on_bus_stripe.tcl

fault-crowded-route:
	FAULT_DB=$(BUILD_DIR)/11_global_route.odb $(PNR) tests/faults/crowded_route.tcl

# the speed grade's layout with a third of its cells SLVT
fault-slvt-over-cap:
	FAULT_DB=$(BUILD_DIR)/final.odb $(PNR) tests/faults/slvt_over_cap.tcl

# a spare gate's input taken off its tie net onto the output of another gate of its island
fault-spare-gate-driving:
	FAULT_DB=$(BUILD_DIR)/final.odb $(PNR) tests/faults/spare_gate_driving.tcl
