Clock trees against the extracted wire capacitance
==================================================

The frozen RTL (commit 857ca1d) was rebuilt from synthesis on a new
machine with the flow of commit c70972a (``make flow-final
FLOW_THREADS=12``). The tree stage took 25:46. It differs from
``cts_3`` in one setting: the trees were built, and the stage's timing
repair ran, with clock wires at the mean of the fitted Metal4 and Metal5
values (6.58e-4 kOhm/um, 1.896e-4 pF/um) and signal wires at the fitted
values, each corner's capacitance scaled by 1.12 (slow) or 0.88 (fast) as
sign-off extracts (``flow/hooks/pre_cts.tcl``, ``corner_rc.tcl``).

Why
---

``cts_3`` built the trees against Metal4 at the platform's capacitance and
nominal RC, where they met 2.7 ns of insertion and 0.6 ns of skew. Routed
and extracted at the sign-off corners (``signoff_2``) the fabric tree read
3.052 ns and 0.681 ns: the tree had been sized for wires 20% to 30% lighter
than the extraction's.

The tool's lines
----------------

::

   Clock gates split by location: 1796 copies added
   fabric tree: 180 buffers ahead of early clock gates, registers from 2.394 to 2.793 ns
   link tree: 421 buffers ahead of early clock gates, registers from 2.259 to 2.597 ns
   Tree means before balancing: fabric 2.816 link 2.699 apb 1.463 all 2.752 ns
   Tree balance: 2 delay cells
   0* | ... | -2.407 | -343.0 | -463.3 | 684 | _93447__copy4/GATE
   final | 15 | 246 | 119 | 0 | 59 | +0.1% | -0.784 | -47.6 | -11.4 | 45 | _93447__copy4/GATE
   [INFO RSZ-0032] Inserted 570 hold buffers.

Setup repair (margin 0, 10% of the failing endpoints by TNS) took the
worst slack from -2.407 to -0.784 ns and the failing endpoints from 684 to
45; the worst is again the clock gating check of a split gate copy. Hold
was repaired to +0.100 ns with 570 buffers.

Tree figures
------------

``make check-clocks`` (``scripts/clock_tree_figures.py``, now with the
tree stage's own estimate) on ``4_cts.odb``:

======== ====== ======== ======= ======= ======= ======= =========
Mode     Corner Tree     Min     Max     Mean    Skew    Port off
======== ====== ======== ======= ======= ======= ======= =========
func3g   slow   fabric   2.396   2.857   2.582   0.461   -0.162
func3g   slow   link     2.301   2.649   2.473   0.349   0.177
func3g   slow   apb      1.942   2.347   2.197   0.404   -0.255
func3g   fast   fabric   1.025   1.253   1.111   0.228   -0.077
func3g   fast   link     0.988   1.214   1.084   0.225   0.130
func1g5  slow   fabric   2.375   2.836   2.561   0.461   -0.162
func1g5  slow   link     2.278   2.626   2.450   0.348   0.177
======== ====== ======== ======= ======= ======= ======= =========

Times are in ns from the block's clock port through the switch. With wire
loads as the extraction reads them, the fabric tree's insertion is 2.857
ns against 2.7 ns, a miss of 0.157 ns, and both trees' skew is inside 0.6
ns. Every SRAM clock is at least 0.221 ns (slow) and 0.072 ns (fast)
ahead of its read registers.

What limits the insertion
-------------------------

The fabric registers' arrivals at the slow corner, in 0.05 ns bins (the
same estimate, func3g): 4 at 2.35, 155 at 2.40, 372 at 2.45, 886 at 2.50,
3,696 at 2.55, 1,860 at 2.60, 427 at 2.65, 25 at 2.70, 96 at 2.75 and 1
at 2.85 ns. Only 122 of 7,522 lie above 2.7 ns, and the expanded clock
paths of the latest read as follows (``report_checks -format
full_clock_expanded``, read on ``4_cts.odb``):

* The latest, ``u_route.g_way[2].u_way.entry_q[23]_reg`` at 2.857 ns, is
  the one register of a split read-gate copy. The tree stage put a
  ``sg13g2_dlygate4sd3_1`` ahead of that copy to bring it up to the tree's
  mean; the balancing step counts that cell as 0.55 ns and it gives 0.695
  ns there, so the register lands 0.27 ns above the mean instead of near
  it.
* The next 121 are the read registers of way 2 behind their read-gate copy
  and two buffer levels that the builder put below it (2.777 ns).
* The path to every leaf is the same before that: 0.676 ns through the
  switch, the test multiplexer and the root buffer, then eight levels of
  ``sg13g2_buf_16`` to the leaves at about 2.35 ns.

The balancing step would come nearer the mean by choosing, for each gate,
the delay cell whose measured delay best fits the gap rather than the
fixed steps; that needs the tree stage and every stage after it to run
again, which this run did not do. The routed figures come from the sign-off
run of this layout.
