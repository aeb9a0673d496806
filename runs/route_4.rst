Route of the trees built against the extracted capacitance
==========================================================

The fourth route of the frozen RTL (857ca1d), rebuilt from synthesis on a
new machine with the flow of commit 4910f48 on 12 threads (``make
flow-final FLOW_THREADS=12``). It starts from the trees of ``cts_4`` and
the global route of ``grt_5``; the floorplan, placement and routing hooks
are those of ``route_3``.

.. image:: route_4.png
   :width: 400

Detailed routing
----------------

The stage took 1:33:02 at 12 threads (8.0 GB at most). The router's count
of violations after each iteration, then after each round of antenna
diodes::

   route:            47494, 16100, 14558, 244, 0
   117 nets, 205 diodes:  4362, 553, 381, 0
   11 nets, 18 diodes:    622, 49, 29, 0
   1 net, 2 diodes:       74, 1, 0
   [INFO ANT-0002] Found 0 net violations.

Fill took 9 s, the final report 8:48 and the GDS about 9 minutes.

Timing before the ECO
---------------------

``flow/eco.tcl`` reads the report stage's extraction with each corner's
capacitance scaled as sign-off extracts, in the flow's func3g. Before any
repair it reads::

   worst slack max -0.578
   worst slack min -0.250
   tns max -6.217

``route_3`` read -1.197 ns of setup in the same way. The sign-off figures
of this layout are in ``signoff_3``.
