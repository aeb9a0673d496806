Third closing run
=================

``make`` from a clean checkout in an empty build folder, on the repaired
RTL of commit f12c513: synthesis to placement from commit a1b43fd, the
tree stage onwards from commit b0c12a9 (the tree split by region of
``runs/tree_2.rst``; the placement of a1b43fd was kept, since no input of
the earlier stages changed), and the ECO of commit 86fd195. The flow ran
at twelve threads and the ECO at eight. A first start with the earlier
tree script was stopped in its global route stage once ``runs/tree_2.rst``
had judged the new split.

Stages
------

======================== ========= ===========================================
Stage                    Time      Result
======================== ========= ===========================================
Synthesis                1:23      61,021 cells, 14,161 registers, no buffer
Floorplan to placement   about 20  placement checks pass
                         min
Clock tree               about 8   setup -0.446 ns after repair, 360 hold
                         min       buffers
Global route             1:15:08   0 overflow, setup -0.492 ns, TNS -16.1 ns
                                   with the global route's parasitics
Detailed route           58:55     0 violations, clean after 2 antenna rounds
                                   (117, then 10 nets, then 0)
Sign-off of the routed   about 39  SIGNOFF FAIL (slack, electrical, record)
design, beside the ECO   min
ECO round 1              stopped   DRT-0222 in its detailed route, see below
======================== ========= ===========================================

The tree stage
--------------

::

   Clock tree fabric: 2355 registers in 533 leaves, 275 gates as 2877 gate leaves (2602 copies), 6 macros, branches 4 4 4 8 8, trunk 1457 um in 1 stages
   Clock tree after sizing: fabric tree, 7594 registers, min 1.904 mean 2.098 max 2.247 ns, spread 0.343 ns, 5% at 1.998, 95% at 2.178 ns
   Clock tree after sizing: link tree, 6430 registers, min 1.865 mean 1.982 max 2.075 ns, spread 0.211 ns, 5% at 1.917, 95% at 2.037 ns

``scripts/clock_tree_figures.py --insertion 2.25 --skew 0.35`` on the
stage's database, with the placement estimate (func3g, ns)::

   func3g   slow   fabric   1.927   2.380   2.189   0.453    -0.215
   func3g   slow   link     1.913   2.197   2.053   0.284     0.144
   func3g   slow   SRAM clock at most +0.050 ns against its read registers
   FAIL: func3g slow: fabric insertion 2.380 ns above 2.25 ns
   FAIL: func3g slow: fabric skew 0.453 ns above 0.35 ns
   FAIL: func3g slow: clock of u_route.g_way[4].u_way.u_sram.u_macro 0.050 ns later than its first read register

As in ``runs/tree_2.rst``, the split reads more skew than the earlier tree
at this stage (0.453 against 0.323 ns in ``runs/cts_7.rst``), and way 4's
SRAM clock, below the block, is 0.050 ns later than its first read
register with the placement estimate.

The global route stage
----------------------

::

   final |       0 |    2373 |            0 |    +1.7% |   0.120 |   0.000 | g_port[0].u_port.u_egress.g_word[3].data_q[18]_reg/D
   Total          3214341       1525015           47.44%             0 /  0 /  0
   [INFO RSZ-0034] Found 116 slew violations.
   [INFO RSZ-0036] Found 135 capacitance violations.
   final |      13 |     512 |      141 |      0 |   132 |    +0.2% |   -0.450 |      -36.3 |      -12.5 |     40 | _84904__leaf25/GATE
   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0036] Found 14 capacitance violations.
   Total          3214341       1525919           47.47%             0 /  0 /  0
   [INFO GRT-0015] Inserted 625 diodes.
   worst slack max -0.492
   tns max -16.102

The setup repair started from -0.946 ns on 2,234 endpoints and ended at
-0.450 ns on 40, against -2.597 ns on 2,013 and -1.604 ns on 181 in
``runs/grt_8.rst``, and the stage ends at -0.492 ns against -3.812 ns.
``scripts/clock_tree_figures.py --global-route`` on the stage's database
(func3g)::

   func3g   fast   fabric   0.993   1.204   1.112   0.212    -0.102
   func3g   slow   fabric   2.160   2.628   2.432   0.468    -0.223
   func3g   slow   link     2.118   2.427   2.264   0.309     0.163
   func3g   slow   SRAM clock at most +0.048 ns against its read registers
   FAIL: func3g slow: clock of u_route.g_way[4].u_way.u_sram.u_macro 0.048 ns later than its first read register

Both trees meet 2.7 ns and 0.6 ns and the port limit of 0.3 ns with the
global route's wires, where ``runs/grt_6.rst`` read fabric 3.540 and 1.383
ns. Way 4's SRAM clock is 0.048 ns late; the ECO gives every SRAM clock a
buffer of its own, fed from above the tree's lowest level.

Sign-off of the routed design
-----------------------------

Beside the first ECO round, the sign-off command judged the routed design
before the ECO (``signoff run signoff/ammer_xbar.toml -D final=base -j 6
--out build/signoff/full_base``, not recorded). This is the whole run in
every mode and corner on the repaired RTL::

   FAIL  electrical   12 of 28 items passed, 781 s
        fail capacitance/func3g/slow_1p08V_125C: 2 pins over; worst fanout44486/X 334.8 fF (at most 300), g_port[0].u_port.req_body[160]_reg/Q 301.5 fF (at most 300)
        fail fanout/func3g/slow_1p08V_125C: 166 pins over; worst clock_fabric_leaf_521/X 9 (at most 8), clock_fabric_level_0_0_0_0/X 9 (at most 8)
   FAIL  slack        52 of 63 items passed, 790 s
        fail recovery/func3g/slow_1p08V_125C: -0.02973 ns (at least 0), u_fab_reset.stage2_q_reg/Q to u_manager.u_blockage.wait_for[53]_reg/RESET_B; 4 of 13991 endpoints miss, by 0.06946 ns in all
        fail setup/func3g/slow_1p08V_125C: -0.30796 ns (at least 0), g_port[2].u_port.forward_select[4]_reg/Q to g_port[2].u_port.forward_dword[29]_reg/D; 119 of 34902 endpoints miss, by 12.98 ns in all
        fail hold/func3g/fast_1p32V_m40C: -0.28326 ns (at least 0), u_route.a_word_q[50]_reg/Q to u_route.g_way[3].u_way.u_sram.u_macro/A_DIN[50]; 103 of 34880 endpoints miss, by 9.633 ns in all
   PASS  lvs          10 of 10 items passed, 1593 s
   PASS  drc          3 of 3 items passed, 1770 s
   PASS  routing      6 of 6 items passed, 2087 s
   PASS  ir           2 of 2 items passed, 2219 s
   PASS  clocks       27 of 27 items passed, 2324 s
   FAIL  record       12 of 17 items passed, 0 s
   figures: ... synth_cells=61015 ... cell_area_um2=1.7958e+06 wire_length_um=1.1168e+07 power_mw=98.058 period_ns=7.042 setup_slack_ns=-0.30796 hold_slack_ns=-0.2833 ...
   SIGNOFF FAIL ammer_xbar (not signed off): 26 passed; failed: slack, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

Design, size, structure, bench, equivalence, gate simulation, coverage,
mutants, crossings, grid, placement, macros, antenna, power, parasitics,
corners, routing, DRC, LVS, IR drop, clocks, constraints and exceptions
pass. The sign-off command's own clock checks pass on this layout, where
they failed on the final layout of ``signoff_10``. Setup and hold are the
ECO's work (the routed design of ``signoff_10`` read -3.558 and -0.429 ns
with the ECO's extraction; this one -0.308 and -0.283 ns). The record
check fails because the recorded figures are those of ``signoff_10``.

The fanout misses are the tree's own: the split by region rounded each
region's share of a split to the nearest group, the channel took one of
the four top groups with a tenth of the nodes, and the other three held
their nodes with no room left, so 165 lowest-level buffers drive nine
loads. Commit 6f853eb rounds the shares up, and on the tree stage of a
placement of dc6e58a no net then drives more than eight loads. This run
was not redone with it.

``scripts/clock_tree_figures.py`` on the routed design with sign-off's
extraction (func3g, ns)::

   func3g   slow   fabric   1.971   2.574   2.212   0.602     0.311
   func3g   slow   link     1.864   2.148   2.014   0.284    -0.151
   func3g   slow   SRAM clock at most +0.222 ns against its read registers
   func3g   fast   SRAM clock at most +0.273 ns against its read registers
   figures: 16 misses

Routed, the fabric tree meets 2.7 ns of insertion for the first time
(3.414 ns in ``signoff_10``), with skew 0.602 ns against 0.6 ns and
``u_route.g_way[0].u_way.entry_q[28]`` 0.311 ns from the mean against
0.3 ns. The SRAM clocks of ways 1, 3 and 4 come 0.14 to 0.27 ns after
their first read registers, which is also where the hold misses at the
SRAM data inputs lie. These figures are before the ECO, whose SRAM clock
buffers feed each SRAM from higher up the tree.

The ECO's first round
---------------------

::

   ECO: slack before repair
   worst slack max -0.308
   worst slack min -0.283
   ECO: 35 delay cells at ports timed against the mean tck arrival
   ECO: 10 SRAM input buffers
   ECO: slack after setup repair, changed nets estimated from placement
   worst slack max -0.106
   ECO: useful skew, 0 registers and clock gates below 0.1 ns
   ECO: forecast, changed nets from the global route
   worst slack max 0.056
   worst slack min -0.178
   ECO: 0 setup endpoints failing in the forecast

The ECO's slack before repair equals sign-off's on this layout. The
round stopped in its detailed route, at 07:59 after about 65 minutes::

   [ERROR DRT-0222] Pin clock_fabric_level_3_0_3_5/X is not visited by any guide
   [ERROR DRT-0222] Pin clock_fabric_level_3_2_3_5/X is not visited by any guide

The tree's split by region gave the clock pins of ways 0 and 1 a lowest
level buffer of their own; once the ECO hung their SRAM clock buffers on
the net above, those two buffers drove nets without loads, which the
global router left without a guide. Commit 67967dd removes such a buffer
and its net; the ECO's steps up to its SRAM buffers, run again on this
routed design, then removed exactly those two and left no clock net
without loads.

The forecast's hold of -0.178 ns was traced afterwards by running the
round again on this routed design up to its detailed route, at three
threads, with the forecast's hold paths printed (not recorded). It lies
in the tck group, at the slow corner, from
``u_apb_guard.seen_b_a_q_reg`` (clocked through the fabric tree) to the
synchronizer ``u_apb_guard.u_echo_b.stage1_q_reg`` (clocked through the
APB tree and its two delay cells), with -0.096 and -0.020 ns on two more
APB synchronizer inputs; every other group meets hold by 0.08 ns or more.
The fabric tree's nets are among the changed nets that the forecast
takes from the global route, so the launch clock there is an estimate.
The sign-off run of the routed design before the ECO met hold in shift
mode. The second ECO round repairs hold with the first round's own
extraction.
