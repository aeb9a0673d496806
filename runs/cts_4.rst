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

What it leaves open
-------------------

The fabric insertion miss was there in ``cts_3`` as well, hidden by the
light estimate. The routed figures come from the sign-off run of this
layout. This record does not say how far the trees' insertion can come
down; the spread from 2.396 to 2.857 ns after the balancing buffers points
at the registers that the balancing raises, which were not read here.
