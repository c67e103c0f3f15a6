=======================================================
Release 1.1 views on sign-off's extraction: eco_views_1
=======================================================

The view check failed on the ECO layout of run eco_signoff_1: the hand-off views read the
worst setup at SS 32.3 ps (func) and 38.1 ps (shift) below sign-off, beyond the check's
bound of 18.9 ps. The worst path of the hand-off constraints ran from ahb_haddr through
the new address decode to the read data register, where sign-off read 52.4 ps.

Cause
=====

The views took their SPEF from the router's own extraction. Summed over every net, that
SPEF holds 61.83 pF of wire capacitance on the ECO layout, against 55.25 pF in sign-off's
SPEF of the same layout (+11.9%), and 57.88 pF against 51.68 pF on release 1.0's layout
(+12.0%). The excess falls on every net, not on the ECO's nets alone. Release 1.0's worst
paths are mostly cell delay, so its views stayed inside the bound. The ECO's read path
is long wire from the register block to the AHB inputs, and there the 12% became 40 ps.

A repair with a larger setup margin had not lifted the path in run eco_signoff_1
(12.1 ps at a margin of 25 ps), because the excess lies in the extraction and not in the
layout.

Fix
===

OpenROAD extracts the hand-off SPEF from the final DEF with the platform's rules and via
resistances (``flow/extract.tcl``). On the ECO layout that SPEF equals sign-off's SS SPEF
line for line apart from the header. ``flow/eco_views.tcl`` runs the release's view
script with its own extraction turned off, so the Liberty models are written on the new
SPEF. The layout is unchanged, and release 1.0's views are built as released.

Result
======

``make views-check BUILD_DIR=build/eco/layout`` on the ECO layout of run eco_signoff_1, with
the view sources of commit 19e9fcd (the run release_1_1 read the same figures):

======================  ==================  ==================  ==========
Worst slack             hand-off, before    hand-off, after     sign-off
======================  ==================  ==================  ==========
setup, func SS (ps)     11.4                43.68               43.68
setup, shift SS (ps)    6,261.4             6,299.49            6,299.49
hold, func FF (ps)      not recorded        2.71                2.71
``ahb_`` inputs, SS     11.4                49.5                52.4 (path)
======================  ==================  ==================  ==========

Every port's setup and hold slack under the hand-off constraints matched the project's
constraints within 0.001 ps, and the worst of each mode and corner equalled sign-off's.
The port timing of release 1.1 (``doc/port_timing_1.1.rst``) was generated again from
these views. The Liberty models matched the block's own timing of every port within 1 ps
on the optimistic side and were at most 9.5 ps pessimistic at SS and 2.9 ps at FF (bound
25 ps). The committed models in ``views/1.1/`` were written again, and sign-off's rebuilt
check passed on them (``signoff run signoff/ldpc_decoder_eco.toml -D
layout=build/eco/layout --only faults,rebuilt``, 3 of 3 views). The same run planted the
ECO's fault, the increment dropped on the sample edge, and the bench caught it.
