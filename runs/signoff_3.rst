Third whole sign-off run
========================

``FINAL=base RECORD=1 JOBS=6 bash scripts/run_signoff.sh`` ran ``signoff
run signoff/ammer_xbar.toml -D final=base -j 6 --record`` on the routed
database and GDS of ``route_4`` before any ECO (frozen RTL 857ca1d, flow of
commit 4910f48), in func3g, func1g5 and shift at the slow, typical and fast
corners, with the kit's main DRC rules and without its extra rule sets. It
took 3,259 s beside the ECO run on eight threads::

   SIGNOFF OPEN ammer_xbar (not signed off): 27 passed; open: slack,
   electrical; not applicable: frozen, rebuilt, levels, faults, record

Verdicts
--------

============ ======== =====================================================
Check        Verdict  What it found
============ ======== =====================================================
lock         pass
design       pass
size         pass     65,292 cells, 14,077 registers
bench        pass     10 runs, 3,600.1 MB/s in and out
coverage     pass     99.26% of lines, 98.79% of branches
structure    pass
equiv        pass     final netlist equal to the synthesized one (scan at 0)
mutants      pass     90% and 90%
gatesim      pass
crossings    pass     15 of 15
antenna      pass
grid         pass
placement    pass
macros       pass
power        pass     109.9 mW on the workload (62.2 mW in the clock trees)
parasitics   pass
corners      pass
electrical   open     8 SRAM data input pins over the slew limit
slack        open     setup -0.577 ns in func3g (slow); hold misses
drc          pass     0 markers of the kit's main rules (590 rules)
routing      pass     11.46 m of wire on Metal2 to Metal5, 0 router faults
exceptions   pass
clocks       pass     27 of 27
constrained  pass
sdc          pass
ir           pass     VSS 0.066%, VDD 0.064%, fed at 552 points each
lvs          pass     0 opens, 0 shorts; SRAMs as black boxes
rtl          pass
goals        pass
============ ======== =====================================================

The kit's extra rule sets and its density rules were not run.

Timing
------

::

   fail setup/func3g/slow_1p08V_125C: -0.57743 ns (at least 0),
   u_manager.event_reject[11]_reg/Q to u_manager.resp_code[9]_reg/D;
   38 of 30751 endpoints miss, by 6.216 ns in all
   fail hold/func3g/fast_1p32V_m40C: -0.15297 ns (at least 0),
   u_manager.event_reject[0]_reg/Q to u_manager.event_accept[0]_reg/SCD;
   27 of 30729 endpoints miss, by 1.258 ns in all
   fail hold/func3g/typ_1p20V_25C: -0.060959 ns, u_route.a_word_q[39]_reg/Q
   to u_route.g_way[2].u_way.u_sram.u_macro/A_DIN[39]; 3 endpoints
   fail hold/shift/fast_1p32V_m40C: -0.24993 ns (at least 0),
   g_port[5].u_port.u_event.g_word[2].data_q[2]_reg/Q to
   u_manager.event_close[5]_reg/D; 28 of 44778 endpoints miss
   fail output_hold/shift/fast_1p32V_m40C: -0.000697 ns, u_apb.apb_ready_reg/Q to apb_ready

func1g5 repeats func3g's hold misses and meets setup by 3.979 ns. Setup in
func3g improved from -1.197 ns on 665 endpoints (``signoff_2``) to -0.577
ns on 38. The worst path runs through an ``o21ai_1`` that drives 66 fF
with a 1.01 ns slew and 0.83 ns of delay into a buffer with 481 fF of
load. Hold was repaired only before global routing in this layout
(``grt_5``); the misses are what routing added.

Electrical
----------

::

   fail slew/func3g/slow_1p08V_125C: 8 pins over; worst
   u_route.g_way[4].u_way.u_sram.u_macro/A_DIN[56] 2.328 ns (at most 0.5952)

The same eight SRAM data pins miss in every mode and corner. The
capacitance and fanout misses of ``signoff_2`` (18 and 0) are gone.

Project scripts
---------------

The scan shift simulation of the final netlist (16 chains intact), the
four-state simulation, the rate switch simulation and the floorplan check
passed. The tree script, with sign-off's routed parasitics, failed::

   func3g   slow   fabric   2.493   3.399   2.708   0.906     0.326
   func3g   slow   link     2.347   2.818   2.536   0.471     0.283
   func3g   slow   apb      1.924   2.321   2.176   0.397    -0.252
   func3g   fast   fabric   1.111   1.677   1.214   0.566     0.212
   func3g   slow   SRAM clock at most +0.029 ns against its read registers
   func3g   fast   SRAM clock at most +0.106 ns against its read registers
   FAIL: func3g slow: fabric insertion 3.399 ns above 2.7 ns
   FAIL: func3g slow: fabric skew 0.906 ns above 0.6 ns
   FAIL: func3g slow: port register u_route.g_way[0].u_way.entry_q[7]_reg lies +0.326 ns from the fab_a mean, beyond 0.3 ns
   FAIL: func3g slow: link insertion 2.818 ns above 2.7 ns
   FAIL: func3g fast: clock of u_route.g_way[2].u_way.u_sram.u_macro 0.106 ns later than its first read register

func1g5 reads the same within 0.03 ns. The trees of ``cts_4`` read 2.857
ns and 0.461 ns for the fabric tree with the tree stage's estimate; routed,
they read 3.399 and 0.906 ns, worse than ``route_3``'s 3.052 and 0.681
ns. The port register furthest from the mean that the script names is
way 0's read register ``entry_q[7]``, and at the tree stage the latest
registers were the route table's read registers (``cts_4``); the routed
latest register was not read here. The SRAM of way 2 now clocks after its
first read register at both corners,
against the specification's rule that the SRAM clock is never late (R15).
The clock wires to the SRAMs and their read registers reach pins in the
channels between the macro rows, which a placement estimate draws straight
across the macros (``grt_5``); building the trees against heavier wires
did not make up for that, and made the route-table branch later still.

Not done
--------

This run judged the layout before the ECO. The ECO's layout (``eco_2``)
has not had a whole sign-off run.
