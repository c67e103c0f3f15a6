======================================
Row taps and the stitched netlist
======================================

The first deck run on the routed layout passed DRC (on 71 of 352 windows) and
failed the well trace of the layout-versus-schematic check::

  fail wells: 363 n-wells reach no tap (fill every row): 110.457,76.95 um, 110.457,77.49 um, 110.457,79.65 um, ...

Every well named lies in the middle of a row piece between two facing bank
macros. Those rows are 16.1 um long, under the tap distance of 25 um, so the
tap stage gave them endcaps alone, and the check found their n-wells untapped.
The macro stage now places a tap in the middle of every row shorter than the
tap distance (927 rows), and the check passes::

  PASS  lvs          7 of 7 items passed, 97 s

The netlist of the flow up to the stitched chains was checked against the RTL
with scan_en held low and the scan outputs removed from both. Without a named
reset the search ended with no answer::

  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, ...

That run also compared a netlist against a reference written from RTL that
had changed after the synthesis, so the target now builds both from the same
files. With core_rst_n and fab_rst_n named as the reset::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ... instances dropped: 0 in the golden, 5332 in the candidate

The dropped instances are the tap cells.

==================  ==============  ==================
Check               Before          After
==================  ==============  ==================
wells without tap   363             0
equivalence         no answer, 17   equivalent, 36 s
                    min
==================  ==============  ==================

With the new taps, sign-off of the routed layout passed timing, clocks,
electrical, placement, grid, macros, routing, DRC (on 71 of 352 windows) and
LVS, with setup +27.6 ps and hold +5.4 ps. Power and IR drop did not run,
because the testbench that gives the activity did not compile in the
simulator of the sign-off run::

  error run: make exited with 2: Vbench___024root__0.cpp:175:79: error: '__Vfork_1__sync' was not declared in this scope
