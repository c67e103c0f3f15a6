==========================================
Release 2.0's worst paths: fast_baseline
==========================================

Release 2.0's final layout (run dual_signoff_1, final DEF f054fcbd...) was timed at SS in
mode func with sign-off's extraction of that DEF, once with ``constraints/func.sdc`` at
943 ps and once with ``constraints/func_fast.sdc`` at 833 ps, nothing else changed::

  VIEW_CORNER=slow CHECK_SDC=constraints/func_fast.sdc CHECK_SPEF=build/dual/layout/views/ldpc_decoder.slow.spef \
    PATH_COUNT=20000 CHECK_OUT=build/fast_baseline/paths_833.json openroad scripts/worst_paths.tcl
  python3 scripts/path_groups.py 833=paths_833.json 943=paths_943.json --def build/dual/layout/final.def

The worst path at 943 ps has +37.2 ps, the figure of run dual_signoff_1. At 833 ps the same
layout fails on 820 endpoints in 11 groups. The groups are keyed by the unit of the start
and end register (or the port), and the columns describe each group's worst path at 833 ps:
its cell stages, the delay of its cells and of its wires after the launch, the largest
fanout on it and the Vt of its cells.

=============  =============  =======  =======  =======  ======  =======  ======  ======  ============
start          end            943 ps   833 ps   failing  stages  cells    wires   fanout  Vt
=============  =============  =======  =======  =======  ======  =======  ======  ======  ============
u_sequencer    u_sequencer    +37.2    -72.8    5        15      710.0    1.6     10      RVT 15
g_unit[0]      g_unit[0]      +43.3    -66.7    286      15      723.8    2.5     10      LVT 2 RVT 13
g_bank[1]      g_bank[1]      +46.7    -63.3    49       16      735.4    4.9     34      LVT 5 RVT 11
g_unit[1]      g_unit[1]      +47.2    -62.8    301      20      731.4    4.7     13      LVT 11 RVT 9
g_bank[0]      g_bank[0]      +49.4    -60.7    42       15      716.0    3.5     27      LVT 1 RVT 14
g_bank[2]      g_bank[2]      +62.1    -47.9    14       15      734.8    8.4     57      LVT 4 RVT 11
g_bank[3]      g_bank[3]      +62.8    -47.2    33       15      739.2    4.1     31      LVT 3 RVT 12
sd_valid       u_loader       +65.8    -44.2    78       10      341.1    14.0    35      LVT 6 RVT 4
u_sequencer    g_unit[0]      +98.3    -11.7    3        13      668.6    5.0     18      RVT 13
u_symbols      g_unit[0]      +98.6    -11.4    8        16      651.8    14.4    4       RVT 16
dec_ready      u_sequencer    +98.7    -11.3    1        6       302.8    15.8    4       LVT 3 RVT 3
u_sequencer    g_unit[1]      +110.1   +0.1     0        11      631.9    5.8     19      RVT 11
=============  =============  =======  =======  =======  ======  =======  ======  ======  ============

Slacks and delays are in ps. The ``sd_valid`` and ``dec_ready`` paths launch at 674.9 ps,
the 425 ps input delay on the mean clock arrival. The whole table, with the worst path
of each of the 107 groups, is ``build/fast_baseline/groups.md``.

Causes
======

Every failing group is cell delay. Wires add at most 16 ps to any worst path, and the
longest net on them has a fanout of 57, so neither placement nor buffering leads. The
cells are RVT: release 2.0 has 75,271 RVT and 7,133 LVT cells, because synthesis and
repair at 943 ps stopped once the paths met the period, and left RVT wherever they had
slack.

- The sequencer's schedule address (``cur`` into ``fetch_a_addr``) is 15 RVT stages of
  compare and select, the worst path of the block.
- In the column units the deviation stage (``u3_inverse`` into ``u4_deviation``) and the
  first stage (``u1_h0`` into ``u2_app``) fail on 587 endpoints between them, each 15 to
  20 stages deep.
- In the check banks the merge with forwarding (``merge_hit`` and ``wb_data`` into
  ``wb_data``) is 15 to 16 stages with the forwarding select at a fanout of 27 to 57. It is
  60 ps short in banks 0 and 1, more than the 46 ps that the plan estimated.
- The ``sd_valid`` group is the loader's accept, ten stages into the beat registers'
  enable, 44 ps short. ``dec_ready``'s worst path ends in the sequencer's held status,
  not in the output registers, whose path has +62.9 ps.
- The unit inputs from the sequencer's slot pipe and the symbol selector's LLRs miss by
  about 11 ps.

Plan
====

LVT, which the specification leaves free, is the faster flavour of the same footprint,
and an RVT path of 700 ps of cells needs only a tenth off to make up the 72.8 ps. The first
trial was therefore laid out from a synthesis at 833 ps with LVT and RVT, with every
repair at 833 ps, and the bounded Vt swap after each setup repair: RVT to LVT on cells of
the paths that still fail, then LVT to SLVT up to 30% of the cells. No register stage
and no RTL change are planned, and the loader's and output formatter's registers keep
their cycle. Run fast_trial records the result.

Not done here: hold was not timed at 833 ps on release 2.0's layout, since a faster
clock does not move a hold check in one clock.
