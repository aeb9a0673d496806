First whole sign-off run
========================

``signoff run signoff/ammer_xbar.toml -j 8 --record`` ran on the routed
database and GDS of ``route_2`` (frozen RTL, commit 857ca1d; layout from
commit b8a698b with the SRAM's GDS added), in func3g, func1g5 and shift at
the slow, typical and fast corners. It ran beside the ECO attempts of
``eco_1``.

Verdicts
--------

Rows marked *row* failed only because signoff/pending still listed them
from before the route ("nothing fails under the pending row"), so they
passed. The two rows marked *config* failed on the configuration and pass
after its repair (``--only structure,crossings``).

============ ======== =====================================================
Check        Verdict  What it found
============ ======== =====================================================
lock         pass
design       pass
size         pass     65,292 cells in the synthesized netlist
bench        pass     10 runs
coverage     pass
mutants      pass     26 of 30 and 18 of 20
gatesim      row      the bench passes on both netlists from four starts each
equiv        row      final netlist equal to the synthesized one
rtl          row      final netlist matches the RTL
structure    config   ``apb_addr[1:0]`` are unread by design; listed now
crossings    config   the channel guards' echo registers were listed under
                      the wrong name; 15 of 15 pass with the name fixed
placement    row
macros       row
grid         row
routing      row      no router marker, open or short
antenna      row      no fault
power        row      106 mW on the workload
ir           row      0.05% on VDD and 0.07% on VSS, fed at 552 points each
lvs          row      every pin and port on its net; SRAMs as black boxes
corners      row
parasitics   row
sdc          row
constrained  row
exceptions   row
slack        open     setup -2.119 ns in func3g at the slow corner (738
                      endpoints); hold -0.254 ns at SRAM data inputs and
                      -1.956 ns in func1g5 at the clock switch
electrical   open     432 slew and 112 capacitance misses at the slow corner
clocks       open     switch registers on the clock port with no tree
                      buffer; 249 ps clock slew on six tag registers
drc          open     2,580 M2.b and 516 NW.b1 markers where two SRAM rows
                      abut; the front-end rules and three of the six
                      extra rule sets had not ended when recorded
============ ======== =====================================================

Timing
------

The worst setup path starts at a route-table entry register and reaches
the lookup result. Its drivers are the smallest of their kind and drive
long routed nets::

   u_route.g_way[1].u_way.entry_q[59]_reg/Q   0.426 pF  1.986 ns
   _97141_/Y (sg13g2_a21oi_1)                 0.130 pF  1.340 ns

Nothing repaired timing or slew after global routing
(``SKIP_INCREMENTAL_REPAIR``), so the nets that routing made longer than
their placement estimate kept their drivers. The flow times func3g only,
so hold in func1g5 from each switch's registers to the sequencer's
synchronizers, which sit 2.4 ns down the tree, was never repaired.

The project's tree script with this run's parasitics reads the fabric tree
at 3.107 ns of insertion and 0.713 ns of skew in func3g at the slow
corner, against 2.7 and 0.6 ns, and one SRAM clock 0.052 ns after its
first read register at the fast corner. With placement estimates the same
trees read 2.596 and 0.342 ns (``cts_3``).

DRC
---

The kit's main rules mark 2,580 Metal2 spacing faults (M2.b) and its well
rules 516 N-well spacing faults (NW.b1), all along y = 1465.5 um. Three of
the six extra rule sets found nothing. The front-end rules and the other
three extra sets were still running after 100 minutes when this record
was written, so the run had not ended and wrote no figures file. There the
lower SRAM of the first pair (mirrored, pins up to the channel) and the
single row below it (pins down to the logic) abut with no gap, so the
macros' own Metal2 edges stand 0.05 um apart across the seam::

   M2.b  edge-pair (1480.375,1465.475;1480.575,1465.475)|(1480.575,1465.525;1480.375,1465.525)
   NW.b1 polygon (1683.87,1392.16;1683.87,1538.84;1685.53,1538.84;1685.53,1392.16)

``flow/floorplan.py`` spaced the rows of a pair by a pin channel but put
nothing between one pair and the next. It now leaves 8 um there (commit
ed05345), which the routed layout does not have yet.

Also run
--------

* The scan shift simulation of the final netlist: 16 chains intact, 14,049
  of 14,077 scan flops in them, the 28 switch registers left out by design.
* The clock tree figures above (``scripts/clock_tree_figures.py``).

The rate switch simulation runs on the RTL and was not repeated.
