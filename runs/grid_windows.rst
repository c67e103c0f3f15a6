===========================================
Power grid against the reserved M7 tracks
===========================================

The grid was first built with M9 straps offset from the core edge by the
position of the strap's left edge in the first free M7 window. pdngen places a
strap by its centre line, so every strap stood 0.8 um to the side and its via
stacks down to the rails landed on the M7 obstructions kept for the top's
buses. pdngen then found the rails of most of the core unconnected::

  [WARNING PDN-0178] Remaining channel (56.7540, 34.2810) - (218.4300, 123.1290) on M2 for nets: VDD, VSS
  [ERROR PDN-0179] Unable to repair all channels.

The offset now gives the centre of the window, and VDD and VSS straps take
turns in neighbouring windows (3.072 um apart), so every stack stays inside a
free window and every macro has straps of both nets over it.

A second trial added M8 straps (1.6 um wide, 24 um pitch) for a mesh. M8 runs
parallel to the rails, so each rail under an M8 strap lost every stack to M9,
and pdngen reported a channel under every M8 pair::

  [WARNING PDN-0178] Remaining channel (1.0800, 4.8510) - (218.4300, 11.8890) on M2 for nets: VDD, VSS
  [ERROR PDN-0179] Unable to repair all channels.

A narrower M8 strap laid on a rail of its own net failed in the same way, so
the grid carries no M8 straps. Both trials ran on the floorplan of the first
synthesis of the RTL.

=========================  ===========  ==============
Grid                       Channels     Result
=========================  ===========  ==============
straps by edge offset      16           PDN-0179
straps by centre, with M8  16           PDN-0179
straps by centre, M9 only  0            VDD and VSS connected
=========================  ===========  ==============

Not checked yet: the static IR drop of the M9-only grid and the via spacing of
the stacks at sign-off (the stacks use one cut a layer).
