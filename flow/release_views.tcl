# the hand-off views are written from the constraints as released, so the layout's own bounds on the reset paths and
# its clear arcs, which flow/reset_bounds.tcl adds, stay out of the models
set ::env(FLOW_SETTINGS) [lsearch -all -inline -not -exact $::env(FLOW_SETTINGS) flow/reset_bounds.tcl]
source flow/eco_views.tcl
