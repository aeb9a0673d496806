Global route of the second closing run
======================================

The global route stage of the closing run of ``runs/signoff_10.rst``
(flow of commit 7bb5bf4, 12 threads). The repair hook
``flow/hooks/global_route_repair.tcl`` now repairs slew and load once more
after its full route of every net and then routes every net again, since
in ``runs/grt_7.rst`` the full route's detours left a 0.772 pF net and a
5.3 ns slew that made the stage's setup -1.892 ns. The stage took 1:14:46,
of which the hook took 3,913 s. Short diagnostic runs of ``runs/eco_9.rst``
shared the machine during the hook's first slew repair (1,976 s against
about 1,300 s in ``grt_7``).

The tool's lines
----------------

::

   final | 0 | 2779 | 0 | +2.0% | 0.120 | 0.000 | g_port[2].u_port.rx_dword_q[11]_reg/D
   Total          3214341       1418742           44.14%             0 /  0 /  0
   final | +0.3% | 55 | 301 | 266 | 0
   final | 18 | 588 | 196 | 0 | 159 | +0.2% | -1.604 | -90.4 | -167.6 | 181 | u_manager.u_blockage.wait_for\[108\]_reg/D
   Total          3214341       1417624           44.10%             0 /  0 /  0
   [INFO RSZ-0034] Found 24 slew violations.
   [INFO RSZ-0036] Found 23 capacitance violations.
   final | +0.0% | 9 | 35 | 40 | 0
   Total          3214341       1419896           44.17%             0 /  0 /  0
   [INFO GRT-0015] Inserted 678 diodes.
   [INFO GRT-0015] Inserted 64 diodes.
   [INFO GRT-0015] Inserted 2 diodes.
   [INFO ANT-0002] Found 0 net violations.
   worst slack max -3.812
   tns max -382.900

In order: hold repair before the hook (2,779 buffers), the first route (no
overflow), slew and load repair (301 buffers), setup repair from -2.597 ns
on 2,013 endpoints to -1.604 ns on 181, the full route, the new slew and
load repair on the final routes (24 slew and 23 load violations, 35
buffers), the second full route (no overflow, 44.17%), and the antenna
repair with 744 diodes and 264 jumpers to no violation.

The setup figure
----------------

The stage ends at -3.812 ns with the global route's parasitics, against
-1.892 ns in ``grt_7``. The same database with the placement estimate
reads -1.259 ns (a run beside the flow with ``estimate_parasitics
-placement``), on the same kind of path as in ``grt_7``: the recovery check
from ``u_fab_reset.stage2_q_reg`` to the entry registers of
``u_route.g_way[0]``, through a reset fan-out of placement buffers down to
``sg13g2_buf_1`` (slew 0.907 ns at ``place33264``), launched from a fabric
leaf at 2.598 ns and captured through a read gate leaf at 2.381 ns after
the edge. The setup repair's own worst endpoint is the manager's blockage
logic (review case T4). The run went on to detailed routing: the check of
overflow passed, and the ECO rounds repair on the routed extraction.
