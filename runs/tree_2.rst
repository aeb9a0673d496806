Fabric tree sinks in the SRAM pin channel
=========================================

The routed fabric tree of ``runs/signoff_10.rst`` read 3.414 ns of
insertion and 1.505 ns of skew, the latest registers being the way entry
registers beside the SRAM pin channel. This record finds the cause on a
placement of the RTL of commit dc6e58a (flow of commit dc6e58a, four
threads, build of its own) and judges the fix at global route.

Cause
-----

The tree stage's database was routed globally with the stage's layer
adjustments and no repair (30 rounds, 0 overflow), and
``scripts/clock_tree_figures.py --global-route`` measured the trees with
the global route's wires. A short script listed the latest fabric sinks
with the buffer that drives them::

   func3g   slow   fabric   2.176   3.970   2.335   1.794     0.318
   func3g   slow   SRAM clock at most +1.238 ns against its read registers
   3.714 u_route.g_way[3].u_way.tag_q[39]_reg  read_clk_leaf14  drv u_read_gate.u_cell_leaf14 at 1165 1610
   3.296 u_route.g_way[5].u_way.tag_q[51]_reg  read_clk_leaf27  drv u_read_gate.u_cell_leaf27 at 1324 1300
   3.288 u_route.g_way[3].u_way.u_sram.u_macro clock_fabric_level_3_1_1_0_net drv clock_fabric_level_3_1_1_0 at 1236 1331

The pin channel lies between y = 1584 and 1684 um, and the macro block's
lower edge at y = 1339 um. ``clock_fabric_level_3_1_1_0`` drives way 3's
SRAM clock pin and read gates in the channel from y = 1331 um, below the
block. The tree script splits its nodes across the longer side of their
bounding box, so a group held sinks in the channel and sinks below the
block, its middle fell on the macro rows, and legalization put the buffer
below them. The rows block Metal1 to Metal4, so each wire from it into the
channel runs round them through the spine or the block's east mouth.

Fix
---

``tree_split`` in ``flow/hooks/clock_tree.tcl`` now parts the items by
region first, each pin channel and the rest, and gives each region a share
of the groups in proportion to its items. Every level keeps its depth, and
no group mixes the channel with the logic outside it. A lowest-level
buffer that drives only SRAM clock pins keeps its size in the sizing step,
since no register arrival sizes it (the first trial stopped there with a
null master in ``swapMaster``).

Before and after
----------------

The same placement, tree stage rerun with the fix, and the same plain
global route (30 rounds, 1 edge still over at the end of the rounds)::

   func3g   slow   fabric   2.143   2.607   2.377   0.464     0.229
   func3g   slow   link     2.297   2.712   2.479   0.415     0.233
   func3g   slow   SRAM clock at most -0.069 ns against its read registers

================================= ============ ============
func3g, slow corner               Before       After
================================= ============ ============
Fabric insertion, placement       2.290 (a)    2.345
Fabric skew, placement            0.323 (a)    0.470
Fabric insertion, global route    3.970        2.607
Fabric skew, global route         1.794        0.464
Port register off the mean        0.318        0.229
SRAM clock against read registers +1.238       -0.069
Link insertion, global route      2.706        2.712
================================= ============ ============

(a) The tree stage of ``runs/cts_7.rst``; the placement estimate of the
run above was not taken before the fix.

With the placement estimate the fix reads more skew at the tree stage
(0.470 ns against the stage's bar of 0.35 ns), since the channel's
branches carry fewer sinks than the others. With the global route's wires
the fabric tree meets the specification's 2.7 ns and 0.6 ns and the port
limit of 0.3 ns, which it has not done on any earlier layout. The link tree
is unchanged and sits at its limit. The figures rest on the global route
without the flow's repair, and no routed layout of this tree had been
measured when this was written.
