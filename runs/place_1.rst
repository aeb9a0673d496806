First placement of the full design
==================================

This run took the RTL with ``ROUTE_WAYS`` = 6 through synthesis, the
floorplan, scan stitching, the grid and global placement on four threads
(``make flow-place``), then through resizing and detailed placement and a
trial global route outside the CI run.

.. image:: place_1.png

Synthesis
---------

The netlist is much larger than the plan's budget of about 33,000 instances,
10,000 registers and 900,000 um2 of cells. The unit report, taken before
flattening, counts plain flops and includes the ABC buffers that the
floorplan removes.

=================== ====== ====== ======= ====== ============
Unit                Copies Cells  Buffers Flops  Area (um2)
=================== ====== ====== ======= ====== ============
``ax_port``         12     27,946 1,632   9,360  631,209
``ax_conn_manager`` 1      14,555 1,385   1,497  188,316
``ax_route_lookup`` 1      7,908  456     1,028  110,527
``ax_crossbar``     1      8,959  1,066   0      80,410
``ax_cfg_regs``     1      3,141  136     1,006  68,235
``ax_broadcast``    1      2,069  224     48     25,427
``ax_apb_regs``     1      249    9       85     5,605
Clocking and resets 14     204    0       80     5,200
Total                      65,031 4,908   13,104 1,114,929
=================== ====== ====== ======= ====== ============

The six macros add 559,083 um2. With every flop as ``sg13g2_sdfrbp_1`` and
the buffers left out, the floorplan counted 60,128 cells and 1,319,487 um2.
About 9,000 of the flops are in the port units (780 per port), which is where
the budget was missed most. Synthesis took 44 s.

Outline
-------

::

   floorplan: 60128 cells (13104 flops as sg13g2_sdfrbp_1), 4924 synthesis buffers left out
   floorplan: cell area 1319487 um2, 6 macros 559083 um2
   floorplan: core 2280.00 x 1753.92 um, utilization 47.0%
   floorplan: macro block 1628.96 x 456.34 um, 1 pin channels

The die is 2320.32 x 1799.28 um. With six ways the block has one row pair
around the pin channel (R0 at 1657.82 um, MX at 1439.04 um) and a third R0
row at 1320.26 um, back to back with the MX row, whose pins face the logic
below the block. The west pins all lie below 1300 um.

Placement
---------

The stitch hook found 6,549 fabric, 6,418 link and 109 pclk flops that tck
reaches, and left out the 28 registers of the two clock switches, which run
ahead of the test clock muxes. It built eight fabric chains of 818 or 819,
seven link chains of 916 or 917 and one pclk chain of 109. Global placement
ended at iteration 2222 with an overflow of 0.099::

   [INFO GPL-1005] Routability final weighted congestion: 1.1402
   [INFO GPL-1014] Final placement area: 1810176.01 (+35.50%)

============================= ======= ===========
Stage                         Time    Peak memory
============================= ======= ===========
Synthesis                     0:48    0.3 GB
Floorplan, macros, rows, grid 0:16    0.5 GB
Placement without pins        0:34    0.5 GB
Pins                          0:02    0.2 GB
Global placement              6:39    1.4 GB
Checks                        0:25    0.4 GB
============================= ======= ===========

The CI run from the synthesized netlist took 8:25, so about 9 minutes from
the RTL. An earlier placement of the same netlist took 4:36, with less load
on the machine.

Timing at global placement, both corners, flow mode, with ideal clocks:

============================ ========== ==================================
Group                        Slack (ns) Worst endpoint
============================ ========== ==================================
Reset bounds (set_max_delay) -5.23      ``g_port[11].u_port.pace_q_reg`` reset
fab_a                        -3.51      ``u_manager.ingress_flush[1]_reg``
link_a                       +1.94      ``g_port[0].u_port.request_toggle_q_reg``
pclk                         +7.55      ``u_apb.apb_rdata[21]_reg``
Total negative slack         -34,968
Hold                         -0.45
============================ ========== ==================================

The reset paths run through high-fanout reset nets that are not buffered
until the later stages. The fabric paths start at the link guard's
``sees_b_a`` register and pass about 40 cells, many of them placement
buffers on high-fanout enables, before they reach the manager.

Checks
------

``check-floorplan`` passed: utilization 47.2%, aspect 1.300, six macros in
three rows, 1,157 pins on their edges, 16 chains each in one domain and 28
registers out of the chains with their scan enable tied low. On the detailed
placement it passed again, where it also holds the cells to the 4 um
keep-out.

``check-place`` failed, and the CI run stops there. The scan constraints stop
reading in the flow's mode, because every link register sees both
``link_a`` and ``link_b`` there::

   Error: flow.sdc, 5 scan.sdc: scan_in[15] meets registers of the clocks link_a link_b, where a chain must stay inside one

With that test lifted in a copy of ``scan.sdc`` under ``build/``, the rest of
the check ran. No query matched nothing, both supplies were connected and the
six macros were legal, but one endpoint is unconstrained::

   Warning: There is 1 unconstrained endpoint.
     link_clk_out
   FAIL: Warning: There is 1 unconstrained endpoint. (1 listed above)

The forwarded clock's generated clock exists only once the tree is built, so
``link_clk_out`` has no constraint at placement. Both are for the
constraints.

Switch registers in the chains
------------------------------

The first placement put the clock switches' registers into chains 0, 9 and
10. Those registers run on the source clocks ahead of the test clock muxes,
so in shift they get no clock, and the early sign-off run found their scan
inputs unconstrained::

   fail endpoints/func3g: 5 endpoints are unconstrained: u_fab_switch.u_reset_a.stage1_q_reg/SCD, ...
   fail endpoints/func1g5: 6 endpoints are unconstrained: u_fab_switch.u_reset_b.stage2_q_reg/SCD, ...

The stitch hook now leaves out every register whose clock pin tck does not
reach, and ties its scan enable and scan input low. The floorplan check
traces each chain register's clock to the ports and found the 28 registers
in the first database::

   FAIL: chain 9 holds u_link_switch.u_reset_b.stage1_q_reg, which tck does not reach
   check: 28 failures

================================== ============= ==============
Figure                             First         Now
================================== ============= ==============
Registers in chains                13,104        13,076
Registers left out                 0             28
Longest chain                      919           917
Chain registers tck does not reach 28            0
================================== ============= ==============

Trial global route
------------------

On the first placement of this netlist, after resizing and detailed
placement (0:21 and 0:29, 53 buffers, no overlaps), a global route with the
router's layer adjustments was tried without a clock tree or timing repair. It left 131 overflowing edges::

   Metal2          289297        185173           64.01%             0 /  1 / 25
   Metal3          561317        395370           70.44%             2 /  0 / 32
   Metal4          725274        286135           39.45%             0 /  3 / 50
   Metal5          928907        416670           44.86%             2 /  0 / 24

Of the 111 congested places, 72 are over the macro rows (66 of them with no
capacity at all), 19 are vertical in the spine and 13 are horizontal in the
pin channel. An earlier netlist with eight ways in four rows left 1,085, 941
of them over the macros. The spine and the channel's east mouth are where the
way logic has to leave the block, so a wider spine or a soft blockage at the
mouth is the next thing to try, judged at global route after the tree.

Not done or not checked
-----------------------

* Timing after the clock tree and repair, and the ``post_cts.tcl`` hook.
* Static drop of the grid.
* A scan shift simulation on this database.
