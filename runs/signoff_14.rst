Sixth closing run: the layout of the RTL of commit e945edc
==========================================================

``RECORD=1 make`` on commit e945edc in a new checkout with an empty build
folder, so that every stage ran from synthesis on. The flow ran at twelve
threads, the ECO at eight. The RTL differs from that of ``signoff_13`` in
the pacing of the port units (``runs/function_11.rst``): twelve registers
more and a simpler pace level in the manager.

The run was stopped in the diode stage of its first ECO round when the
session's time was up, about 5 hours 35 minutes after its start. The second ECO round, the
sign-off run on the final layout, the project's scripts that read it and
the hand-off views were not reached, so this layout has no sign-off
verdict.

Stages
------

======================== ========= ===========================================
Stage                    Time      Result
======================== ========= ===========================================
Synthesis                about 2   60,939 cells, 14,173 registers (no
                         min       synthesis buffers)
Placement                about 25  fab_a -0.483 ns in func3g (6 endpoints,
                         min       TNS -1.33 ns), fab_b +4.124 ns in func1g5
Clock tree               24:38     793 hold buffers
Global route             1:30:19   0 overflow; 5,975 hold buffers; setup
                                   -1.407 ns, TNS -87.6 ns with the global
                                   route's parasitics
Detailed route           1:41:53   0 violations after 12 passes (46,958
                                   after the first), clean after 3 antenna
                                   rounds (112, 6, then 1 net)
ECO round 1, to its      about 75  setup -1.071 ns and hold +0.091 ns on the
diode stage              min       routed design with its extraction;
                                   forecast setup +0.056 ns, hold
                                   -0.099 ns, 0 failing endpoints;
                                   detailed route of the changed nets
                                   clean; stopped in its diode stage
======================== ========= ===========================================

Placed timing
-------------

``make -f flow/flow.mk check-placed-timing`` on the placement (slow
corner)::

   clock fab_a wns -0.483 tns -1.33 failing 6
   clock fab_b wns 4.124 tns 0.00 failing 0
   clock link_a wns 1.982 tns 0.00 failing 0
   path credit_full_to_egress slack 1.020
   path crossbar_data_to_egress slack 1.420
   path sram_read slack 0.188

This misses the goal of -0.35 ns in func3g. The worst path, from
``u_manager.data_seen[7]`` to ``g_port[3].u_port.ingress_flush``, ends in
a ``sg13g2_nand3_1`` that drives 0.143 pF at 1.93 ns of slew, a load that
the repair of the tree stage takes over (266 slew and 47 capacitance
misses repaired there). The same inputs gave -0.147 and -0.419 ns in the
two starts of ``signoff_13``, so the figure moves with the placement more
than with the change of RTL.

The tree stage
--------------

``make -f flow/flow.mk check-clocks`` on the stage's database, placement
estimate (ns)::

   mode     corner tree       min     max    mean    skew  port off
   func3g   fast   fabric   0.848   0.980   0.897   0.132     0.067
   func3g   fast   link     0.704   0.840   0.767   0.136     0.072
   func3g   fast   SRAM clock at most -0.046 ns against its read registers
   func3g   slow   fabric   2.012   2.394   2.159   0.382     0.199
   func3g   slow   link     1.707   2.060   1.877   0.353     0.183
   func3g   slow   SRAM clock at most -0.094 ns against its read registers
   figures: 6 misses

The six misses are the stage's own bars of 2.25 and 0.35 ns, which lie
below the specification's 2.7 and 0.6 ns to leave room for the routed
wires: fabric insertion 2.394 ns (2.375 ns in func1g5) and skew
0.382 ns, link skew 0.353 ns, in both functional modes. Every SRAM clock
is ahead of its read registers.

Global route
------------

The hold repair ahead of the route, with placement parasitics and a
margin of 0.12 ns, found 2,209 endpoints (worst -0.53 ns, TNS -219 ns,
among them ``u_manager.u_scan.a_address[61]``) and put in 5,975 buffers
(+4.2% area), against 1,307 endpoints and 1,702 buffers in ``signoff_13``.
The tree of this run is 0.08 ns longer in the fabric domain. No edge
overflows; Metal2 and Metal3 are used to 63% and 68%. The slew repair
after the route took 1,971 s for 349 buffers. The worst paths end at the
enables of one clock gate's leaf copies (``_84838__leaf*``), as in
``signoff_13``, and the setup repair left -1.262 ns (TNS -134 ns) before
the final route; the stage ended at -1.407 ns, TNS -87.6 ns.

Project scripts run beside the flow
-----------------------------------

The project's checks that do not read the final layout were run by hand
in the run's checkout::

   floorplan passed             (core 2314.6 x 1780.4 um, aspect 1.300,
                                 utilization 47.5%, 1,157 pins on their
                                 edges, 16 chains: 8 fabric of 949 or 950,
                                 7 link of 920 or 921, 1 APB of 109)
   placed-timing failed         fab_a -0.483 ns (goal -0.35 ns), fab_b +4.124 ns
   clocks at the tree stage     6 misses of the stage's bars

The four-state, rate switch, model and Murphi checks were run on the RTL in
the main checkout (``runs/function_11.rst``).

The first ECO round
-------------------

The round read the routed design with its own extraction at each corner
(``flow/eco.tcl``)::

   ECO: slack before repair
   worst slack max -1.071
   worst slack min 0.091
   tns max -40.476
   ECO: 35 delay cells at ports timed against the mean tck arrival
   ECO: 16 buffers in chains in the routed design
   ECO: 8 SRAM input buffers
   ECO: slack after setup repair, changed nets estimated from placement
   worst slack max -1.513
   ECO: _84296_/Y slew 1.407 ns, buffered, endpoint -1.504 to -0.552 ns
   ECO: tree fab_a before useful skew, 7594 registers, 2.134 to 2.582 ns, mean 2.282, skew 0.447
   ECO: tree link_a before useful skew, 6442 registers, 1.720 to 2.064 ns, mean 1.887, skew 0.344
   ECO: 0 clocks delayed, 0 left on port registers or SRAMs, 33 left at the tree limits
   ECO: slack after useful skew
   worst slack max -0.550
   ECO: failing u_manager.u_scan.a_address[19]_reg/Q to _84838__leaf16/GATE, slack -0.501 ns, 13 logic levels, 24 cells
   ECO: 381 nets to route again
   ECO: forecast, changed nets from the global route
   worst slack max 0.056
   worst slack min -0.099
   tns max 0.000
   ECO: 0 setup endpoints failing in the forecast

As in ``signoff_13``, the worst paths run from the manager's scan
registers (``u_manager.u_scan.a_address``, ``best_address``) through 13
logic levels to the enables of one clock gate's leaf copies
(``_84838__leaf*``). A slow driver on them (``_84296_``, 1.41 ns of slew)
was buffered, which took the endpoint from -1.504 to -0.552 ns. Useful
skew could delay none of the leaf gates, because the routed fabric tree
already reaches 2.582 ns and the ECO keeps every register within 2.55 ns
of insertion and 0.45 ns of its tree's earliest, which leave room below
the specification's 2.7 and 0.6 ns. The estimate with placement wires
read -0.550 ns; the forecast with the changed nets globally routed reads
+0.056 ns and 0 failing endpoints, which the detailed route of those nets
and sign-off's extraction must confirm. The fabric tree of this run is
0.39 ns longer at its latest register than the 2.192 ns that the same
round read in ``signoff_13``.

The round's detailed route of the changed nets reached 0 violations in
its seventh pass. Its diode stage (``flow/antenna_strict.tcl``) found 31 of
230,594 gates within 2% of the antenna limit and was routing 30 nets again
when the run was stopped::

   antenna_strict: 230594 gates checked, 31 within 2.0% of the limit
   antenna_strict: round 1
   antenna_strict: 30 nets to route again

The layout
----------

.. figure:: signoff_14.png
   :width: 600

   The routed design before the ECO, with cells coloured by unit, written
   by ``make floorplan-image FINAL=base``.

What was not run
----------------

The rest of the first ECO round's diode stage, the second ECO round, the whole sign-off run, scan shift, the routed clock
tree figures, the strict antenna deck and the hand-off views. The build
folder stays outside the checkout; where it is kept, ``make`` in the same
checkout resumes at the ECO, since every earlier stage's inputs are
unchanged. ``make`` also stops before the hand-off views on this layout,
because the placed-timing check fails (a row in ``signoff/pending``).
