Fifth closing run: the layout of the RTL of commit 6de2eee
==========================================================

``RECORD=1 make`` on commit 9ec1991 (RTL of commit 6de2eee) in a new
checkout with an empty build folder, so that every stage ran from
synthesis on. The flow ran at twelve threads, the ECO at eight. The run
was stopped in the diode stage of its first ECO round, about 5 hours
45 minutes after its start, when the session's time was up; the second ECO
round, the sign-off run on the final layout and the hand-off views were
not reached, so this layout has no sign-off verdict. An earlier start of the same run on commit 6de2eee reached the
end of its detailed route and was cut off with its machine in its first
ECO round; its figures are given below where they differ, since they show
how far two starts on the same inputs part.

Stages
------

======================== ========= ===========================================
Stage                    Time      Result
======================== ========= ===========================================
Synthesis                1:36      60,989 cells, 14,161 registers (no
                                   synthesis buffers)
Placement                about 14  fab_a -0.147 ns in func3g (4 endpoints,
                         min       TNS -0.31 ns), fab_b +4.382 ns in func1g5
Clock tree               14:07     411 hold buffers
Global route             1:47:19   0 overflow; 1,702 hold buffers; setup
                                   -1.306 ns, TNS -80.5 ns with the global
                                   route's parasitics
Detailed route           1:33:34   0 violations after 17 passes, clean after
                                   2 antenna rounds (108, then 2 nets)
ECO round 1, to its      about 60  setup -1.090 ns and hold +0.048 ns on the
detailed route           min       routed design with its extraction;
                                   forecast setup +0.017 ns, 0 failing
                                   endpoints; detailed route of the
                                   changed nets clean (0 violations);
                                   stopped in its diode stage
======================== ========= ===========================================

The earlier start read fab_a -0.419 ns at placement, put 623 hold buffers
in at the tree stage and 4,638 at global route, and read -1.524 ns after
its global route. Synthesis gave the same 60,989 cells in both; the
placements part from there.

Placed timing
-------------

``make -f flow/flow.mk check-placed-timing`` on the placement (slow
corner)::

   clock fab_a wns -0.147 tns -0.31 failing 4
   clock fab_b wns 3.945 tns 0.00 failing 0
   clock link_a wns 2.081 tns 0.00 failing 0
   path credit_full_to_egress slack 0.663
   path crossbar_data_to_egress slack 0.886
   path sram_read slack 0.515

It meets the goal of -0.35 ns in func3g and 0 in func1g5 (fab_b
+4.382 ns).

The tree stage
--------------

``make -f flow/flow.mk check-clocks`` on the stage's database, placement
estimate (ns)::

   mode     corner tree       min     max    mean    skew  port off
   func3g   fast   fabric   0.794   0.927   0.867   0.134     0.059
   func3g   fast   link     0.730   0.856   0.783   0.126     0.073
   func3g   fast   SRAM clock at most -0.027 ns against its read registers
   func3g   slow   fabric   1.921   2.311   2.125   0.389    -0.165
   func3g   slow   link     1.770   2.136   1.908   0.367     0.228
   func3g   slow   SRAM clock at most -0.055 ns against its read registers
   figures: 6 misses

The six misses are the stage's own bars of 2.25 and 0.35 ns, which lie
below the specification's 2.7 and 0.6 ns to leave room for the routed
wires: fabric insertion 2.311 ns and skew 0.389 ns, link skew 0.367 ns,
in both functional modes. Every SRAM clock is ahead of its read
registers.

Global route
------------

With the global route's parasitics at the slow corner the worst paths
end at the enables of one clock gate's leaf copies (``_84828__leaf*``),
from ``u_manager.u_scan.best_address[11]`` through 25 cells, among them a
``sg13g2_nor4_2`` whose 0.149 pF output wire gives 1.96 ns of slew
(-1.306 ns); link_a misses by -0.037 ns at most, at one port's clock gate.
No edge overflows; Metal2 and Metal3 are used to 61% and 67%.

Detailed route
--------------

The router reached 0 violations in its seventeenth pass (48,534 after the
first). The antenna stage found 108 nets in its first round and 2 in its
second, and was clean after them; it connected 1,348 cells to their
supplies. The stage took 1:33:34, against 1:00:26 in the earlier start.

The first ECO round
-------------------

The round read the routed design with its own extraction at each corner
(``flow/eco.tcl``)::

   ECO: slack before repair
   worst slack max -1.090
   worst slack min 0.048
   tns max -59.501
   ECO: 35 delay cells at ports timed against the mean tck arrival
   ECO: 11 buffers in chains in the routed design
   ECO: 8 SRAM input buffers
   ECO: _84261_/Y slew 2.068 ns, buffered, endpoint -1.077 to -0.019 ns
   ECO: slack after buffering slow drivers
   worst slack max -0.766
   ECO: tree fab_a before useful skew, 7594 registers, 1.832 to 2.192 ns, mean 2.017, skew 0.360
   ECO: tree link_a before useful skew, 6430 registers, 1.716 to 2.077 ns, mean 1.858, skew 0.361
   ECO: 487 nets to route again
   ECO: forecast, changed nets from the global route
   worst slack max 0.017
   worst slack min -0.429
   tns max 0.000
   ECO: 0 setup endpoints failing in the forecast

The worst path of the routed design was the one of the global route: the
``sg13g2_nor4_2`` ``_84261_`` in the manager's scan logic drives a long
wire at 2.07 ns of slew, and one buffer beside it took the endpoint from
-1.077 to -0.019 ns. Useful skew then delayed the clocks of the
``u_manager.rotate_start`` registers and of the leaf copies of two clock
gates, each within the ECO's tree limits. The forecast's hold figure
(-0.429 ns) was not traced; in ``signoff_12`` the forecast read -0.212 ns
and sign-off read hold met.

The round's detailed route of the changed nets reached 0 violations in
three passes. Its diode stage (``flow/antenna_strict.tcl``) found 17 of
226,651 gates within 2% of the antenna limit and was routing 16 nets
again when the run was stopped::

   antenna_strict: 226651 gates checked, 17 within 2.0% of the limit
   antenna_strict: round 1
   antenna_strict: 16 nets to route again

Project scripts run beside the ECO
----------------------------------

The project's checks that do not read the final layout were run by hand
in the run's checkout while the ECO ran; they pass::

   fourstate passed 13 s
   rate-switch passed 37 s      (4 seeds, 16 switches each, 0 dwords lost or repeated)
   floorplan passed 7 s         (core 2314.6 x 1780.4 um, aspect 1.300,
                                 utilization 47.5%, 1,157 pins on their
                                 edges, 16 chains: 8 fabric of 949 or 950,
                                 7 link of 918 or 919, 1 APB of 109)
   placed-timing passed         (fab_a -0.147 ns, fab_b +4.382 ns)

Scan shift, the routed clock tree figures and the strict antenna deck
need the final layout and were not run.

The layout
----------

.. figure:: signoff_13.png
   :width: 600

   The routed design before the ECO, with cells coloured by unit, written
   by ``make floorplan-image FINAL=base``.

What is left
------------

The second ECO round, the whole sign-off run on its layout and the
project's scripts, then the hand-off views, about 2 hours 30 minutes from
the routed design at the speed of this run. The build folder of this run
was outside the checkout and is not kept, so the next run starts again
from synthesis (about 5 hours to the routed design and the first ECO
round).
