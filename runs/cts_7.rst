Clock trees of the second closing run
=====================================

The tree stage of the closing run of ``runs/signoff_10.rst`` (flow of
commit 7bb5bf4, 12 threads, from a clean checkout with an empty build
folder). The tree script is that of ``runs/cts_6.rst`` with one change:
each tree net is named after its driving buffer with the suffix ``_net``,
so that the extraction's nodes of the net are no longer read as pins of
the buffer (STA-1652 in ``runs/signoff_9.rst``). The stage took 6:31.

The tool's lines
----------------

::

   Clock tree fabric: 2295 registers in 523 leaves, 275 gates as 2914 gate leaves (2639 copies), 6 macros, branches 4 4 4 8 8, trunk 1301 um in 1 stages
   Clock tree link: 2146 registers in 491 leaves, 132 gates as 3324 gate leaves (3192 copies), 0 macros, branches 4 4 4 8 8, trunk 2434 um in 2 stages
   Clock tree after sizing: fabric tree, 7522 registers, min 1.886 mean 2.017 max 2.150 ns, spread 0.264 ns, 5% at 1.954, 95% at 2.086 ns
   Clock tree after sizing: link tree, 6418 registers, min 1.926 mean 2.072 max 2.212 ns, spread 0.286 ns, 5% at 2.002, 95% at 2.158 ns
   Tree means before balancing: fabric 2.332 link 2.394 apb 1.071 all 2.350 ns
   final | 8 | 267 | 24 | 0 | 18 | +0.1% | -0.761 | -100.8 | -330.2 | 928 | g_port\[7\].u_port.u_egress.g_word\[0\].g_gated.u_gate.u_cell_leaf11/GATE
   final | 0 | 300 | 0 | +0.2% | 0.100 | 0.000 | g_port[7].u_port.req_body[139]_reg/SCD

The placement of this start differs from that of ``cts_6`` (523 fabric
leaves against 521, 300 hold buffers against 313), since
``flow/config.mk`` did not change but the flow is not exactly repeatable
at 12 threads. The stage's setup repair ended at -0.761 ns on a clock
gate enable, against -0.333 ns in ``cts_6``.

The trees against the stage's bars
----------------------------------

``scripts/clock_tree_figures.py --odb 4_cts.odb --insertion 2.25 --skew
0.35``, run on the stage's database beside the flow, with the placement
estimate (ns):

======= ====== ====== ===== ===== ===== ========
Mode    Corner Tree   Min   Max   Skew  Port off
======= ====== ====== ===== ===== ===== ========
func3g  slow   fabric 1.967 2.290 0.323 0.158
func3g  slow   link   1.994 2.327 0.333 0.181
func1g5 slow   fabric 1.947 2.270 0.323 0.158
func1g5 slow   link   1.974 2.307 0.333 0.181
func3g  fast   fabric 0.805 0.930 0.125 0.058
func3g  fast   link   0.837 0.962 0.125 0.072
======= ====== ====== ===== ===== ===== ========

::

   FAIL: func1g5 slow: fabric insertion 2.270 ns above 2.25 ns
   FAIL: func1g5 slow: link insertion 2.307 ns above 2.25 ns
   FAIL: func3g slow: fabric insertion 2.290 ns above 2.25 ns
   FAIL: func3g slow: link insertion 2.327 ns above 2.25 ns
   figures: 4 misses

Skew is inside 0.35 ns on both trees in both modes, and every SRAM clock
arrives ahead of its read registers (at most -0.089 ns at the slow
corner). Insertion misses the stage's bar by 0.02 to 0.08 ns, as in
``cts_5`` and ``cts_6``; the 0.13 ns gap between the script's estimate
after sizing and the timer is still unexplained. The run went on, and the
routed figures decide the row.
