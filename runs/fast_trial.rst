==================================
Speed grade trials: fast_trial
==================================

The speed grade was laid out three times in release 2.0's outline and floorplan, each
from the synthesis of release 2.0's copy at 833 ps with LVT and RVT cells (74,993 cells,
20,739 registers, -176.9 ps by ideal clocks, the worst path ``sd_valid`` into the
loader's beat registers). Each layout went to GDS in about two minutes on 8 threads, and
each was timed by sign-off's slack and electrical checks alone::

  make build/fast/layout/14_finish.odb BUILD_DIR=build/fast/layout
  signoff run signoff/ldpc_decoder_fast.toml -D layout=build/fast/layout --only slack,electrical --out ...

===========  ==============================  =============  ============  ===========  ===========  ====
trial        change                          global route   routed flow   sign-off SS  sign-off FF  SLVT
===========  ==============================  =============  ============  ===========  ===========  ====
1            release 2.0's stages at 833 ps  +24.2 / +6.5   +25.5 / +4.6  +34.0        +1.5         0
2            hold margin 10 ps before route  +16.3 / +10.4  +20.3 / +4.8  +22.3        +1.6         0
3            pins from release 2.0's LEF     +18.2 / +8.6   +15.1 / +3.7  +21.9        +3.5         0
===========  ==============================  =============  ============  ===========  ===========  ====

Global-route and routed figures are the flow's own setup and hold slack in ps, sign-off's
the worst setup at SS and hold at FF in mode func. Every trial passed all 39 slack items
and all 13 electrical items.

Trial 1 met 833 ps without a single SLVT cell. No setup repair left a failing path, so
the Vt swap that follows each one never ran. Synthesis and repair at 833 ps chose LVT where
they needed it: trial 3 has 11,700 LVT cells, mostly in the column units, against release
2.0's 7,133 (picture ``layout_vt.png`` of ``make picture``). Its network region read 1,818 of 240,504 tiles
above 90% (0.76%) with no overflow. Its hold at FF, +1.5 ps, was thin, and the worst hold
path ran inside the output formatter (``dec_data[23]`` into ``place[9]``).

Trial 2 raised the tree's and global route's hold margin from 5 to 10 ps. It cost 12 ps
of setup and left hold at sign-off where it was, since the routed hold misses come after
those repairs. It was dropped.

Trial 3 took the pins from release 2.0's hand-off LEF. Trials 1 and 2 had placed the north
and east pins by the placer, which moved 151 of the 337 pins off release 2.0's table, so
they were not drop-in layouts. With the pins held, all 337 match, the network region reads
1,827 of 238,458 tiles (0.77%) with no overflow, setup is +21.9 ps and hold +3.5 ps. It is
the layout that goes to sign-off.

The per-group fixes that the plan foresaw were not needed: no group fails in any trial,
so no register was moved to the pins, no enable decode was duplicated by hand, the merge
was not restructured and the RTL is release 2.0's. The share of SLVT stayed 0% at every
stage (``make stage-vt-shares``). The swap step itself was exercised only on a test
database with a tighter clock, not in a layout that needed it.
