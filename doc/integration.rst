AMMER-XBAR integration notes
============================

``ammer_xbar`` is a hard block of 2354.88 x 1825.74 um (4.30 mm2) in IHP
SG13G2. It holds the connection manager, the route lookup with six
256x64 SRAM macros in its north-west corner, the broadcast primitive
processor and the 12x12 dword crossbar of a 12-phy SAS edge expander. The
link layers of the eight drive phys connect on the south edge, those of the
four host phys on the east edge, and the APB, clocks, resets and test pins
on the west edge. You place it as one macro, feed it from the chip's
TopMetal2 grid and clock the link layers from its forwarded link clock.

These notes describe the layout of the second timing ECO round on the
fifth route (``runs/route_5.rst``), the last that gave SIGNOFF PASS
(``runs/signoff_8.rst``). It holds an earlier RTL, and the block is not
signed off. ``make signoff`` now builds four ECO rounds and hands over the
fourth (variant ``eco4``), whose layout of the present RTL has not yet
been built to its end (``runs/signoff_15.rst``). What is still open is listed at the end. Each figure below
names the run that produced it, and a figure without a run is a rule of
the design.

Hand-off views
--------------

You build the views with ``make handoff``, which rebuilds the layout, runs
the whole sign-off and then ``scripts/write_handoff.sh``. ``make
handoff-views`` runs only the script, from the layout and sign-off run that
are already there. The script refuses to run unless the sign-off run in
``build/signoff/full_FINAL`` read the very database that it hands over,
because the SPEF files are that run's extraction. It then writes the views
into ``build/handoff``, checks them against each other with
``scripts/check_handoff.py`` and fails if they disagree.

===================== ===================================================================
Variable              Effect
===================== ===================================================================
``FINAL``             Flow variant to hand over, ``eco4`` by default
``HANDOFF_DIR``       Output folder, ``build/handoff`` by default. The folder is emptied
``CONSTRAINTS_DIR``   Folder of the three SDC files, ``constraints`` by default. Use it
                      when the checkout's constraints are newer than the layout
``PIN_TABLE``         Pin table for these notes, ``doc/pin_order.rst`` by default
``JOBS``              OpenROAD sessions at a time, each on two threads
===================== ===================================================================

The views are listed below. Every file name begins with ``ammer_xbar``, and
``MANIFEST.rst`` gives the SHA-256 sum of each.

=========================== ================================================ ==========================================
File                        Contents                                         Left out
=========================== ================================================ ==========================================
``.odb``                    The routed database that sign-off judged         Metal fill
``.gds``                    The layout, SRAM macros included                 Metal fill
``.lef``                    Abstract with every pin, supply pins on          Routing over the block, because Metal1 to
                            TopMetal1                                        TopMetal1 are obstructed
``.v``, ``.pg.v``           Netlist without and with supply connections,     Nothing
                            filler and antenna cells included
``.slow.spef``, ``.typ``,   Sign-off's extraction at each corner             Coupling to the chip's wires
``.fast``
``.func3g.sdc``,            The block's constraints for each mode, written   The chip's own clocks and budgets
``.func1g5``, ``.shift``    by OpenSTA from ``constraints/`` on the database
``.MODE.CORNER.lib``        Timing model of each mode at each corner, with   The 5% OCV derate, and the port wire in
                            the tree's insertion as clock tree path arcs     an output's transition (see below)
                            and VDD and VSS as supply pins
``.pins``                   Pin order, every signal pin with its edge,       Supply pins, which are stripes (see
                            position, direction, layer and centre            `Power`_)
=========================== ================================================ ==========================================

``compare/`` holds the timing of sample ports, flat and through each model,
and ``logs/`` the log of every OpenROAD session.

Note that the timing models carry nominal delays. The constraints derate
every cell and net by 5% early and late, and the models do not, so you must
derate the block's cell when you time the chip with a model. The models
also need propagated clocks, or the clock tree path arcs count for nothing.
The output arcs are written with 0.0234 pF on every output port and hold
the port net's wire delay at that load. Through each model, the sample
ports' setup and hold requirements and output arrivals lie within 0.2 ps of
flat timing in every mode and corner (``runs/handoff_3.rst``). Two limits
remain (``handoff_models`` in ``signoff/pending``, ``runs/handoff_2.rst``):

* An output's transition is that of its last driver, before the port's
  wire. ``scan_out[5]`` in shift at the slow corner reads 0.455 ns in the
  model and 1.105 ns at the port.
* At a load above 0.0234 pF an output comes early by about its net's
  resistance times the extra load. ``scan_out[5]`` is 28.2 ps early at
  0.05 pF.

Where either matters, time the block flat from the database and the SPEF
of the corner.

``scripts/check_handoff.py`` holds the views to each other, and ``make
check-handoff`` runs it on ``build/handoff``. It compares
the ports and directions of the netlists, the LEF, the SPEF files, the
Liberty models and the database, the die of the database with the LEF's
size and the GDS outline, the instance names and cells of the database
with the netlist, and the pin order file and the pin table below with the
database. It also reads every model and the LEF back into OpenROAD and
compares the sample ports' timing through each model with flat timing.
``python3 tests/cases/handoff_check.py build/handoff build/handoff_case``
runs the check on two bad sets of views, a pin order file with one pin
moved by 2 um and the database of the first ECO round, and passes only if
the check fails on both.

Pin order
---------

Every signal pin is a 0.2 um wide rectangle on the die edge, 0.72 um deep.
Pins on the south edge are on Metal2, those on the east and west edges on
Metal3. Nothing lies on the north edge. ``flow/floorplan.py`` gives each
group of pins a range of its edge, and ``flow/hooks/io_placement.tcl``
hands those ranges to the pin placer, which places the pins inside each
range to shorten their wires. The constraints drive every data input from
an ``sg13g2_buf_4`` and load every output with 15 fF.

* Phys 0 to 7 lie on the south edge, west to east, each in its own slot of
  an eighth of the core width (289.32 um).
* Phys 8 to 11 lie on the east edge, south to north, each in a quarter of
  the core height (445.10 um).
* The SRAM block covers the west edge from 1338.72 um up, so every west pin
  lies between 42.68 and 1318.72 um, 20 um clear of the core's bottom
  corner and of the SRAM block. From south to north they are the link
  clocks, ``link_clk_out`` and ``link_rst_n`` near the south band, the
  fabric clocks and ``fab_rst_n`` in the middle of that stretch, then
  ``pclk``, ``apb_rst_n``, the APB, ``tck``, ``test_mode``, ``scan_en``
  and the scan ports. The clock switches and the registers sit beside
  these pins.

``scripts/write_pin_order.py`` reads the database, with ``openroad
-python``, and writes the pin order file and the tables below. Each row
covers one bus on one edge. The pin placer interleaves the bits of
neighbouring buses, so the row gives the stretch of the edge that the bus
occupies, First is the position of its first pin along the edge, and the
pin order file gives each bit.

.. include:: pin_order.rst

Power
-----

The block has two supply pins, VDD and VSS, at 1.2 V nominal. Each is a set
of vertical TopMetal1 stripes over the whole height of the core: 46 stripes
3.2 um wide at a pitch of 50.4 um, and the two upright sides of the ring,
5 um wide. VSS stripes lie 25.2 um west of the VDD stripes. The grid below
TopMetal1 (Metal1 rails, the Metal5 ring and the macros' Metal5 grid) is
the block's own. TopMetal2 is left to the chip.

The static drop of the block is computed with the supply fed only where
the chip's TopMetal2 straps are assumed to cross the block's TopMetal1
stripes. ``scripts/feed_points.py`` reads the stripes from the database and
writes these points into the ``[power]`` table of
``signoff/ammer_xbar.toml``. In block coordinates they are:

======= ===================================== ================================
Net     Strap centres, horizontal (y, um)     Points
======= ===================================== ================================
VDD     60.48 + 151.2 n, up to 1723.68        12 straps x 46 stripes, 552
VSS     136.08 + 151.2 n, up to 1799.28       12 straps x 46 stripes, 552
======= ===================================== ================================

On the workload's power of 108.25 mW at the typical corner, the worst drop
is 0.062% on VDD and 0.054% on VSS, against 3% per rail
(``runs/signoff_8.rst``). For that figure to hold, the chip's grid must
provide the following.

* A horizontal TopMetal2 strap of each net every 151.2 um over the block,
  VSS midway between VDD, at the positions above or closer.
* A via stack from each strap to every TopMetal1 stripe of its own net that
  it crosses.
* A drop from the chip's supply to those crossings that leaves the sum
  within 3%. The analysis holds every crossing at the ideal supply, so the
  chip's own drop adds to the block's, and about 2.9% is left for it.

If your straps lie elsewhere, change ``STRAP_PITCH`` and ``STRAP_OFFSET`` in
``scripts/feed_points.py``, write the points again with
``python3 scripts/feed_points.py --odb build/handoff/ammer_xbar.odb
--config signoff/ammer_xbar.toml`` and run the sign-off's ``ir`` check.

Clocks
------

Six clocks enter the block, all asynchronous to each other.

======== =========== ================ =============================================
Clock    Period (ns) Mode             Reaches
======== =========== ================ =============================================
fab_a    7.042       func3g           Fabric tree, through the fabric switch
fab_b    14.085      func1g5          Fabric tree, through the fabric switch
link_a   13.333      func3g           Link tree, through the link switch
link_b   26.667      func1g5          Link tree, through the link switch
pclk     20.000      func3g, func1g5  APB tree
tck      40.000      shift            All three trees
======== =========== ================ =============================================

Each clock pair passes a glitch-free switch beside its pins, and the
switch's output drives the root of its tree, so both sources share
everything after the switch. In func3g the switches pass the ``a`` clocks,
in func1g5 the ``b`` clocks, and in shift ``tck`` reaches every register
through all three trees. The constraints assume that the chip drives each
clock port from an ``sg13g2_buf_8``.

``tck`` joins the fabric and link trees at the switch's output gate, a
three-input OR of the two gated sources and of ``tck`` gated by
``test_mode``, and the APB tree through a test clock multiplexer on
``pclk``. While ``test_mode`` is high both source enables are cleared ahead
of the switch gates, so only ``tck`` passes even while the functional
clocks run. A gate takes the cleared enable only in its source's low phase,
so each source clock must run or be held low while you enter shift.

The rate changes only on a write from firmware, never on a reset of one
domain. To change it, you do the following.

1. Read RATE_STATUS and wait until ``busy`` (bit 0) is clear.
2. Write RATE (bit 0 set for 1.5 Gbps, clear for 3.0 Gbps). A write while
   the block is busy is refused with ``apb_slverr``.
3. Wait until ``busy`` is clear again. The link switch then stops its old
   source, so ``link_clk_out`` stops low and the link layers stop with the
   link side. The fabric switch changes source, and the link switch starts
   its new source.

No switch output pulse is shorter than half the period of the faster
source. Dwords on a link are delayed while its clock is stopped, never lost
or repeated. You can keep the links idle during the change instead. The
rate bit and both switch selections return to 3.0 Gbps only when all three
resets are asserted together.

Forwarded link clock
~~~~~~~~~~~~~~~~~~~~

The link ports are timed on the switched link clock, and the block forwards
that clock from the root of the link tree on ``link_clk_out``. You must clock
the link layers from ``link_clk_out``, so that both sides of the link
interface stop and start together at a rate change. The pin leaves the block
earlier than the block's own link port registers are clocked. The link
layers' tree after the pin must therefore add the difference, so that the
registers on both sides of the interface are clocked at the same time.

The port budgets count from the mean clock arrival at the block's port
registers (input delay 40% and output delay 45% of the link period). An
error in the added insertion comes straight out of the link layers' share.
The figures below are from ``scripts/clock_tree_figures.py`` on the final
layout with the extraction of ``signoff_8``, taken midway between early and
late arrival with the constraints' 5% derate.

======= ====== ======================= ========================== =====================
Mode    Corner ``link_clk_out`` (ns)   Link port registers, mean  Link layers add (ns)
                                       (ns)
======= ====== ======================= ========================== =====================
func3g  slow   0.705                   2.486                      1.781
func3g  fast   0.286                   1.107                      0.821
func1g5 slow   0.674                   2.455                      1.781
func1g5 fast   0.277                   1.098                      0.821
======= ====== ======================= ========================== =====================

Take the forwarded clock's arrival from this table or from flat timing,
not from the arcs of ``link_clk_out`` in the timing models, which the
hand-off check does not compare with flat timing.

You can read the figures again on any layout with::

   python3 scripts/clock_tree_figures.py --odb build/handoff/ammer_xbar.odb --jobs 2 \
     --spef slow=build/handoff/ammer_xbar.slow.spef fast=build/handoff/ammer_xbar.fast.spef

The same run reports the block's own trees (``signoff_8``): the link tree
reaches its registers between 2.273 and 2.660 ns in func3g at the slow
corner and the fabric tree between 2.381 and 3.127 ns.

Resets
------

``fab_rst_n``, ``link_rst_n`` and ``apb_rst_n`` are active low. Each is
asserted asynchronously and released through a two-stage synchronizer in
its own domain. The chip drives them from its reset logic with no timing
relation to the block's clocks. Inside the block the path from each reset
port to its synchronizers is bounded to one fabric period.

=============== ==========================================================================
Asserted        Effect
=============== ==========================================================================
``fab_rst_n``   Every request and pathway ends, and each phy that had one receives ABORTED
                once the fabric is released. The fabric registers return to their reset
                values. The route table keeps its contents
``link_rst_n``  Every request and pathway ends without a response. The fabric registers
                keep their values
``apb_rst_n``   The APB slave and its channel to the fabric are cleared. The rate selection
                and a rate change in progress are kept
All three       All of the above. The switches stop, ``link_clk_out`` stays low, and the
                rate returns to 3.0 Gbps
=============== ==========================================================================

A reset of one domain can be asserted at any time and never moves a
switch. The link ports take transfers again 6 to 7 link cycles after the
later of ``link_rst_n`` and ``fab_rst_n`` is released. For up to 8 ``pclk``
cycles after a fabric or APB reset ends, a fabric register access ends with
``apb_slverr``. ``doc/interface.rst`` gives the whole behaviour.

At power-on you release the resets in this order, which the testbench
follows.

1. Assert all three resets with the clocks running, for 200 ns as the
   testbench does.
2. Release ``fab_rst_n``, then ``link_rst_n``, then ``apb_rst_n``.
3. Wait until RATE_STATUS reads 8h (the link clock runs on ``link_a``,
   not busy). ``link_clk_out`` starts before that.
4. Write every route table entry, then the other fabric registers, and set
   ROUTE_CTRL.enable last, because the route table has no reset.

Scan
----

Every register but the 28 of the two clock switches is a scan flop in one of
16 chains. The switch registers are clocked ahead of the point where
``tck`` joins the trees, so they cannot shift and are held out of the
chains with tied scan inputs. Each chain stays inside one functional clock
domain, so no chain needs a lockup latch, and the chains are ordered by
placement. ``flow/hooks/scan_stitch.tcl`` stitched them in the placement
of ``runs/route_5.rst``, and the ECO rounds changed none.

======= ============== =============== ====== ======
Chain   Input          Output          Domain Flops
======= ============== =============== ====== ======
0 to 7  ``scan_in[0]`` ``scan_out[0]`` fabric 940 (941 in chains 3 and 7)
        to ``[7]``     to ``[7]``
8       ``scan_in[8]`` ``scan_out[8]`` APB    109
9 to 15 ``scan_in[9]`` ``scan_out[9]`` link   916 in chain 9, 917 in the others
        to ``[15]``    to ``[15]``
======= ============== =============== ====== ======

The scan shift simulation of the final netlist
(``tests/run_scan_shift.sh``, part of ``signoff_8``) shifts a pattern
through all 16 chains and finds each intact, with 14,049 of the 14,077 scan
flops in them. The longest chain takes 941 shift cycles.

============= ========================================================================
Pin           Use
============= ========================================================================
``tck``       Scan clock, 40 ns (25 MHz)
``test_mode`` 1 through the whole test. It hands every tree to ``tck``, opens every
              clock gate and passes the reset pins straight through their synchronizers
``scan_en``   1 to shift, 0 for the capture pulse
``scan_in``   Chain inputs, 16 bits
``scan_out``  Chain outputs, 16 bits
============= ========================================================================

In shift every port is timed on ``tck`` with 10 ns of input and output
delay from ``tck``'s mean arrival, and sign-off times the capture pulse
across all three trees as well. It holds the five functional clock ports at
0 in that mode. Keep them stopped during test, because only that case is
timed. In the functional modes ``test_mode`` and ``scan_en`` must be held
at 0.

Fill and density
----------------

The rows are filled with filler cells, but the block carries no fill shapes
on any layer. The kit's density rules were therefore not run on it
(``runs/drc_1.rst``). Your chip's fill must cover the block's area on every
layer that the density rules count, Metal1 to TopMetal1 included, and your
chip's density check must cover it too.

What is not signed off
----------------------

The sign-off command passes on the final layout, but the project's own
checks in ``make signoff`` fail in two places, and some targets were not
measured on this layout.

=================================== ============================================= ==========================
Item                                Figure                                        Run
=================================== ============================================= ==========================
Fabric tree insertion and skew      3.127 ns and 0.745 ns in func3g at the slow   ``signoff_8``
(``routed_clocks``)                 corner, against 2.7 and 0.6 ns
Port register about its clock's     0.527 ns (``g_port[3]`` egress word 0),       ``signoff_8``
mean (``routed_clocks``)            against 0.3 ns
Strict antenna deck                 62 markers                                    ``signoff_8``
Output transition in the timing     0.455 ns in the model, 1.105 ns at the port   ``handoff_2``
models (``handoff_models``)         (``scan_out[5]``, shift, slow)
Output arcs above 0.0234 pF         28.2 ps early at 0.05 pF (``scan_out[5]``)    ``handoff_2``
(``handoff_models``)
Kit DRC, extra rule sets            0 markers on the fourth route, not run on     ``drc_1``
                                    the final layout
Kit density rules                   not run, no fill                              ``drc_1``
=================================== ============================================= ==========================

The link tree meets its 2.7 ns (2.660 ns, ``signoff_8``), so the forwarded
clock figures above stand. The fabric tree's figures matter to the chip
only through the timing models, which already carry its insertion.
