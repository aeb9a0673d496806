ECO detailed route on the clock_wide nets: the cause of DRT-0206
================================================================

The second ECO round of the closing run of ``runs/signoff_9.rst`` stopped
in its detailed route with DRT-0206 (checkConnectivity) on 35 trunk and
upper tree nets. This record gives the short runs that found the cause and
the change that the ECO took from them. Each run loads a database of that
closing run (flow of commit c9926b1) in OpenROAD through the stock
``load_design``, at 4 to 8 threads, and runs the steps named; none of them
changes a flow result.

What the second round changed
-----------------------------

The second round was run again up to the point where it unroutes the nets
that it changed, with a print of those nets. It changed 67 nets: 24
useful-skew cells with their leaf nets, their 24 new nets and a few data
nets of ``u_manager``. No trunk or tree level was among them, so the nets
that broke kept their wires from the first round untouched.

A detailed route with no edit
-----------------------------

.. list-table::
   :header-rows: 1

   * - Database and step
     - Markers at the first iteration
     - End
   * - Routing stage result (``base``), with fill, one iteration
     - 671: 615, 45, 8 and 3 spacing on Metal2 to Metal5
     - report read, 671 of 671 on a trunk or upper tree net
   * - First round's result (``eco``), with fill, 64 iterations
     - 614
     - DRT-0206 at the third iteration on the same kind of nets
   * - First round's result, fill removed as the ECO does, one iteration
     - 614: 529 spacing, 85 min area
     - report read, 615 of 615 on a trunk or upper tree net
   * - First round's result, fill removed, rule taken off the 46 clock_wide nets, wires kept, 64 iterations
     - 244: 159 spacing, 85 min area
     - 244, 245, 240, then DRT-0206 at the third iteration on 32 of those nets
   * - First round's result, fill removed, rule off, the 46 nets unrouted, global route of those nets (0 overflow, 41,940 um), rule put back, 64 iterations
     - 498
     - 498, 38, 21, 18, ..., 1, 0 at the 19th iteration; 9:03 at 6 threads; no connectivity error
   * - First round's result, fill removed, the 46 nets unrouted with their rule kept
     - not reached
     - stopped: the global router gave up the rule on ``clock_fabric_level_3_1``, ``clock_fabric_level`` and ``clock_fabric_level_3`` (GRT-0273), with rounds of up to 60 iterations after each, and was still in its fourth round after about 20 minutes

Every marker that a detailed route finds on a routed database lies on a
net of the ``clock_wide`` rule, and most name that net alone, for example::

   violation type: Metal Spacing
     srcs: net:clock_fabric_level_1
     bbox = (305.3800, 1125.8200) - (305.6600, 1126.2200) on Layer Metal2
   violation type: Min Area
     srcs: net:clock_fabric_level_0_0
     bbox = (305.6550, 402.6350) - (305.8650, 402.9250) on Layer Metal2

So the wide wires, written to the database by one session and read by the
next, do not read back as the router left them. In the first round the
router mended them from the routing stage's result (2,568 markers to 0, no
break). In the second round, on the first round's result, mending them cut
those nets. Taking the rule off while the wires stay does not help. Routing
the nets afresh in the session clears it. Whether the GDS shapes of these
wires pass the kit's rules is for the sign-off DRC of a finished layout;
the Min Area boxes above (0.21 by 0.29 um on Metal2) would fail the kit's
minimum area if they were real shapes.

Metal pieces below the minimum area in the GDS
----------------------------------------------

A short KLayout script (run here, not committed) merged Metal2 to Metal5 of
three GDS files and counted the polygons below the kit's minimum metal
area of 0.144 um2:

======================================================== ====== ====== ====== ======
GDS                                                      Metal2 Metal3 Metal4 Metal5
======================================================== ====== ====== ====== ======
Routing stage result of ``signoff_9`` (``base``)         0      0      0      0
First ECO round of ``signoff_9`` (``eco``), as written   35     33     16     2
First round's result with the 46 wide nets routed afresh 0      0      0      0
as in the change below, written and streamed by the
flow's GDS step
======================================================== ====== ====== ====== ======

The 86 pieces of the first round are the landing pads of stacked vias on
the wide nets (0.0609 um2 on Metal2, 0.0580 um2 above), where the router
mended the read-back markers; they match the 85 Min Area markers of the
table above. That layout would have failed the kit's minimum area rule.
The routing stage's own result has none, and neither has the route of the
change.

Change
------

``flow/eco.tcl`` (commit 7b1c190) unroutes every net of a non-default rule
in each round, takes the rule off for the round's global route, puts it
back, and routes those nets in detail with it. The closing run after
commit 7b1c190 is the first flow run with this change. The first version
of the change (commit 7bb5bf4) kept the rule for the global route and was
replaced before any flow run used it, for the GRT-0273 rounds in the last
row of the table.

What was not run
----------------

The fixed ECO was not run as a whole on the closing run of
``signoff_9``; the short runs above stop after the detailed route. The
question why the written wide wires read back with markers was not
followed into the router's database code.
