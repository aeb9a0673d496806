Route with repair at global routing
===================================

The third route of the frozen RTL (857ca1d) starts from the placement of
the floorplan with the 8 um gap between the SRAM pair and the single SRAM
row (commit ed05345), and carries the fixes that the first sign-off run
(``signoff_1``) called for. It ran with the flow of commits 3b5d80f and
dbed756 on 12 threads.

Changes
-------

The first routed layout had had no repair after global routing, so long
routed nets kept the smallest drivers. Repair on the routed database failed
(``eco_1``). This run repairs at global routing instead:

* Design and timing repair after global routing, on every failing
  endpoint, with 20% slew and capacitance margins.
* Each corner's wire capacitance scaled as sign-off extracts it (1.12 at
  the slow corner, 0.88 at the fast one).
* Hold repaired to 0.12 ns with placement parasitics ahead of the route,
  because hold repair after global routing reroutes after every pass.
* In the tree stage, a buffer between each clock port and its switch's
  seven registers, a copy of any clock buffer with more than eight loads,
  a buffer for registers over 200 um from their leaf driver, and five
  delay gates in front of the sequencer's fabric status synchronizer for
  hold in func1g5, a mode that the flow does not time.

Tree stage
----------

::

   Switch registers of fab_a: 7 behind a buffer of their own
   func1g5 hold: 5 delay gates in front of u_sequencer.u_fabric_on_b.stage1_q_reg/D
   Leaf buffers added for far registers: 31
   Clock buffer clkbuf_0_u_route.g_way\[2\].u_way.read_clk: 16 loads shared with 1 copies
   final |  6 | 198 | 105 | 0 | 55 | +0.1% | -0.210 | -27.0 | -1.9 | 26 | u_manager.u_scan.a_top\[0\]_reg/D
   [INFO RSZ-0032] Inserted 548 hold buffers.

The project's tree script on the tree stage (placement parasitics) reads
the fabric tree at 2.232 to 2.584 ns with 0.352 ns of skew and the link
tree at 2.097 to 2.478 ns with 0.381 ns in func3g at the slow corner. Every
SRAM clock is at least 0.140 ns ahead of its read registers.

The tree stage's cells are marked dont_touch before the stage's last
``global_connect``, which skips such cells (ODB-0383), so the five hold
cells had no supply pins in the database. The routing stage now connects
them after detailed routing and fails on any supply pin left on no net.

Global routing
--------------

The first try of the stage repaired hold after global routing only, and
mended 4 of 574 endpoints in 15 minutes, so it was stopped. A hold margin
of 0.25 ns ahead of the route took 7,040 buffers, since 15,104 endpoints
lie below it, and was stopped too. At 0.12 ns it took 2,232 (+1.5% area).

=============================== ===================== =====================
Figure (flow, func3g, slow cap) Before repair         After repair
=============================== ===================== =====================
Overflow                        0 edges               0 edges
Slew and capacitance pins       113 and 20            0 (159 buffers)
Setup WNS                       -1.640 ns             -0.068 ns
Setup TNS (endpoints)           -49.0 ns (214)        -0.1 ns (2)
Hold WNS (endpoints)            -0.138 ns (93)        +0.100 ns (85 buffers)
=============================== ===================== =====================

The stage took 44 minutes, with 6 minutes of global routing and 18 minutes
of timing repair. Wire length is 13.19 m.

Detailed routing
----------------

.. image:: route_3.png
   :width: 400

The router reached no marker in 46 minutes on 12 threads, from 47,926
after its first pass. Four rounds of antenna repair then took an hour,
about 10 minutes each::

   [INFO ANT-0002] Found 143 net violations.
   [INFO GRT-0015] Inserted 249 diodes.
   ... 9 nets, 20 diodes; 2 nets, 2 diodes; 1 net, 1 diode
   detail_route_antennas: clean after 4 rounds of repair

The routed design has 11.13 m of wire and 774,855 vias, and the stage took
1 h 47 min. The picture shows the SRAM pair (top) parted from the single
row below it by the new gap.

When the routing stage ended, the stock ``finish`` target found the tapcell
stage's database newer than the grid's (the placement had been restored
from a separate build) and began the flow again from the grid. It was
stopped at once, and ``flow/flow.mk`` now calls the finishing steps
directly, as it does for the earlier stages, whose order the content
stamps already keep.

Result
------

Sign-off on this layout (``signoff_2``) passes hold in every mode and
corner, the clock tree checks and the kit's main DRC rules, and reads
setup at -1.197 ns on 665 endpoints, against the flow's -0.068 ns on 2.
The gap comes from the platform's Metal5 capacitance, 0.086 fF/um against
the 0.208 fF/um fitted to the extraction (``grt_4``), which puts the
design's wires 26% light on average (``signoff_2``, Timing).

============================== ============= =============
Figure (sign-off)              ``route_2``   ``route_3``
============================== ============= =============
Setup WNS, func3g slow         -2.119 ns     -1.197 ns
Setup endpoints missing        738           665
Hold WNS, all modes            -1.956 ns     +0.017 ns
Slew and capacitance pins      432 and 112   28 and 18
Fanout pins                    3             0
DRC markers, main rules        3,096         0
Power on the workload          106 mW        109.8 mW
============================== ============= =============
