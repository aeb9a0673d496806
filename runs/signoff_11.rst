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
