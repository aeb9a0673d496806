Where the routed fabric tree's insertion goes
=============================================

The clock tree figures of ``signoff_5`` fail on the fabric tree: 3.397 ns
of insertion and 0.905 ns of skew in func3g at the slow corner, against
2.7 and 0.6 ns. This record reads the final layout (variant ``eco2``) with
sign-off's slow extraction, in func3g, one arrival a register clock pin
(the midpoint of early and late, as ``scripts/clock_tree_figures.py``
takes it), grouped by what lies on each register's clock path. It was made
with a scratch OpenSTA script that is not part of the repository, and
changes nothing.

Spread of the fabric registers
------------------------------

=========================================== ======= ======= ======= =======
Registers                                   Count   Min     Mean    Max
=========================================== ======= ======= ======= =======
No clock gate on the path                   5,125   2.493   2.693   3.397
Behind a clock gate, no ECO delay cell      2,241   2.528   2.741   3.172
Behind an ECO useful-skew delay cell        156     2.767   3.014   3.322
All                                         7,522   2.493   2.714   3.397
=========================================== ======= ======= ======= =======

The seven registers of the fabric switch itself, at about 0.2 ns, and the
SRAMs are left out, as the script leaves them out; the count and the mean
are the script's. The 5th, 50th and 95th percentiles are 2.593, 2.696 and
2.894 ns; 3,489 registers lie above 2.7 ns and 214 above 3.0 ns.

Two things follow. The insertion limit is missed by the bulk of the tree,
not by a few late branches: nearly half the registers are later than 2.7
ns, so
meeting it needs about 0.4 ns taken out of every path, and 0.7 ns out of
the latest. The skew limit is missed by tails: the middle 90% spread over
0.30 ns, and the 0.905 ns comes from three groups that lie above 3.0 ns,
the useful-skew cells of the ECO on ``g_port[3]``'s egress words, the
manager registers below ``clkbuf_5_24_0_clk_fab_regs`` (up to 3.397 ns),
and the read registers of the route ways behind their read-gate trees.

One path to the latest register
-------------------------------

``u_manager.recovery_any_reg`` (``report_checks -format
full_clock_expanded``, late arrival)::

   0.015  fab_a (in)
   0.164  u_fab_switch.u_gate_a.u_cell/GCLK   (sg13g2_slgcp_1)
   0.300  u_fab_switch.u_merge/X              (sg13g2_or2_2)
   0.508  u_fab_test_mux.u_cell/X             (sg13g2_mux2_2)
   0.674  clock_root_fabric43961/X            (sg13g2_buf_16)
   0.899  wire43959/X                         (sg13g2_buf_16)
   1.130  clkbuf_regs_1_fab_a/X               (sg13g2_buf_16)
   1.543  four clock_level_fabric buffers     (sg13g2_buf_16, 0.10 ns each)
   1.690  clkbuf_0_clk_fab_regs/X
   2.336  clkbuf_1_1_0, clkbuf_2_3_0, clkbuf_3_6_0
   2.757  clkbuf_5_24_0_clk_fab_regs/X        (0.150 ns of wire ahead of it)
   3.120  clkbuf_7_97__f_clk_fab_regs/X       (0.437 pF load)
   3.569  clkbuf_leaf_170_clk_fab_regs/X      (0.202 ns of wire ahead of it)

A quarter of the limit is spent before the tree's first buffer, in the
switch, the test multiplexer and the root buffer. The four
``clock_level_fabric`` buffers are the tree stage's balancing of the
ungated registers against the gated ones (``flow/hooks/post_cts.tcl``);
the branch below ``clkbuf_5_24_0`` then adds 0.45 ns of wire delay that
the tree stage's estimate did not see.

What this means for the target
------------------------------

A repair on the routed database (taking out the balancing buffers of late
branches, the ECO's delay cells, or splitting long leaf nets) could bring
the skew near 0.6 ns, but not the insertion: that needs a tree with fewer
levels or faster levels from the root to the clock gates, built and routed
again, and then both ECO rounds and the sign-off run again, about six
hours of runs. The tree stage has been built four times (``cts_1`` to
``cts_4``); the best routed figures remain those of the third route
(3.052 ns and 0.681 ns, ``signoff_2``). The target stays open in
``signoff/pending``.
