Metal5 straps over the logic
============================

The first grid followed the plan to the letter: Metal1 rails, horizontal
Metal5 straps over the whole core (2.2 um at a 60.48 um pitch) and vertical
TopMetal1 straps (3.2 um at 50.4 um), with Metal1 joined to TopMetal1 and
Metal5 joined to TopMetal1. ``pdngen`` stopped at the grid stage.

Cause
-----

With the Metal5 straps carried to the ring, every Metal1 rail within about
8 um of a Metal5 strap lost its via stack to TopMetal1, across the whole
width of the core::

   [WARNING PDN-0178] Remaining channel (20.1600, 30.0200) - (2143.2000, 45.5800) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (20.1600, 60.2600) - (2143.2000, 75.8200) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

Without the extension to the ring, the open core connected, but the 52 um
of rows in the spine between the macro columns still failed, because only
one TopMetal1 strap of each net crosses the spine. The same grid on the full
netlist gave 17 channels, all in the spine::

   [WARNING PDN-0178] Remaining channel (808.8000, 1179.1400) - (860.6400, 1194.7000) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

Neither a denser TopMetal1 pitch (25.2 um), nor Metal5 straps placed over
rails of their own net (52.92 um pitch), nor a Metal1 to Metal5 connection
removed the spine channels.

Fix
---

Metal5 now carries supply only where the plan needs it: the macro grid's
straps that cross the macros' Metal4 pins, and the ring. The logic is fed
from TopMetal1 through the Metal1 rails, as in the platform's own grid, and
its Metal5 tracks are all free for signals.

============================ ===================== ==========================
Grid                         Result                Time
============================ ===================== ==========================
Metal5 straps to the ring    PDN-0179, 70 channels stopped after 28 s
Metal5 straps in the core    PDN-0179, 17 channels stopped
Metal5 over the macros only  built                 2.3 s
============================ ===================== ==========================

Not checked yet: the static drop of the grid without core Metal5 straps,
which sign-off measures once the design is routed.
