Second whole sign-off run
=========================

``RECORD=1 JOBS=12 bash scripts/run_signoff.sh`` ran
``signoff run signoff/ammer_xbar.toml -j 12 --record`` on the routed
database and GDS of ``route_3`` (frozen RTL 857ca1d, flow of commit
607605c, bench of commit 002f26d), in func3g, func1g5 and shift at the
slow, typical and fast corners, with the kit's main DRC rules and without
its extra rule sets. It took 51 minutes. Rows marked *row* failed only
because signoff/pending still listed them from ``signoff_1``::

   SIGNOFF FAIL ammer_xbar (not signed off): 25 passed; failed: drc, clocks,
   record; open: slack, electrical

Verdicts
--------

============ ======== =====================================================
Check        Verdict  What it found
============ ======== =====================================================
lock         pass
design       pass
size         pass
bench        pass     10 runs
coverage     pass
structure    pass
equiv        pass     final netlist equal to the synthesized one
mutants      pass     27 of 30 and 18 of 20
gatesim      pass
crossings    pass     15 of 15
antenna      pass
placement    pass
grid         pass
macros       pass
power        pass     109.8 mW on the workload (63.0 mW in the clock trees)
parasitics   pass
corners      pass
ir           pass     0.099% on VDD and 0.069% on VSS, fed at 552 points each
rtl          pass
exceptions   pass
constrained  pass
sdc          pass
clocks       row      every tree, slew and port item passes
electrical   open     28 slew and 18 capacitance pins at the slow corner
slack        open     setup -1.197 ns in func3g at the slow corner; hold met
lvs          pass     every pin and port on its net; SRAMs as black boxes
drc          row      0 markers of the kit's main rules (590 rules)
routing      pass     11.13 m of wire on Metal2 to Metal5
record       row      15 figures written to runs/signoff.csv
============ ======== =====================================================

The seam between the SRAM rows that broke M2.b and NW.b1 in ``signoff_1``
is gone with the 8 um gap. The extra rule sets and the density rules were
not run.

Timing
------

Hold is met in every mode and at every corner, the func1g5 miss at the
fabric status synchronizer included. Setup misses only in func3g at the
slow corner::

   fail setup/func3g/slow_1p08V_125C: -1.1967 ns (at least 0),
   g_port[6].u_port.u_egress.rd_gray_seen[0]_reg/Q to _64800__copy3/GATE;
   665 of 30700 endpoints miss, by 164.5 ns in all

The worst path is a clock gating check of a split gate copy. Its launch
register (``sdfrbpq_1``) drives 130 fF with a 0.82 ns slew, and an
``o21ai_1`` further on drives 127 fF with a 1.90 ns slew and 1.48 ns of
delay. The manager's paths to ``partner_valid`` and ``ingress_flush`` miss
by up to 1.149 ns.

The flow had read the same design at -0.068 ns on 2 endpoints after repair
at global routing. Its wire estimate is the cause. Over 21,397 sampled
routed nets of over 100 um (8.14 m), the flow's own extraction gives
0.190 fF/um and sign-off's slow extraction exactly 1.12 times that
(0.213 fF/um). The platform's layer values, which global routing estimates
with, average 0.151 fF/um over this design's use of the layers, 26% light.
The flow's corner scaling covered only the factor of 1.12.

Electrical
----------

::

   fail slew/func3g/slow_1p08V_125C: 28 pins over; worst
   u_route.g_way[4].u_way.u_sram.u_macro/A_DIN[36] 1.702 ns (at most 0.5952)
   fail capacitance/func3g/slow_1p08V_125C: 18 pins over; worst
   place34804/X 405.8 fF (at most 300)

The first run had 432 and 112 such pins, and 3 fanout misses, which are
gone.

Project scripts
---------------

``scripts/run_signoff.sh`` then ran the project's own scripts on the same
layout. The scan shift simulation of the final netlist, the four-state
simulation and the floorplan check passed. The tree script read, with
sign-off's routed parasitics::

   func3g   slow   fabric   2.371   3.052   2.594   0.681     0.373
   func3g   slow   link     2.267   2.658   2.504   0.390    -0.237
   FAIL: func3g slow: fabric insertion 3.052 ns above 2.7 ns
   FAIL: func3g slow: fabric skew 0.681 ns above 0.6 ns

Every SRAM clock was at least 0.102 ns ahead of its read registers. The
rate switch simulation failed on all four seeds with eight APB errors
each, because its bench wrote route entries to eight ways while the frozen
RTL has six, and the block answered the writes to ways 6 and 7 with
PSLVERR as the interface requires. With the bench writing six ways it
passes on all four seeds (64 switches, no dword lost or repeated).

Next
----

The layer capacitances that global routing estimates with are to be set
from the extraction (per layer, from the flow's own SPEF), so that repair at
global routing sees the loads that sign-off reads. The SRAM data inputs
need their 0.595 ns slew limit as a repair target of their own.
