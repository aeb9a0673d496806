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
