Timing ECO, second round with repair first (failed)
===================================================

``flow/eco.tcl`` (commit d05f634 without the ``ECO_SKEW_FIRST`` step) run a
second time, on the layout of ``eco_5`` and its own report-stage
extraction, at eight threads (21:58 to 22:32 with the report and GDS).
A first start at 21:39 stopped at once: the ``apb_ready`` step found the
first round's delay cell on the port and could not time it, and now skips
a port that a delay cell already drives. Sign-off judged the result with
``--only parasitics,corners,slack,electrical -D final=eco2 -j 12`` (511
s); the layout is kept as ``eco2_first`` in the build folder and is not
the final one.

The tool's lines
----------------

::

   ECO: slack before repair
   worst slack max -0.019
   worst slack min 0.084
   tns max -0.033
   ECO: 2 SRAM input buffers
   [INFO RSZ-0094] Found 12 endpoints with setup violations.
          3* | 0 | 0 | 0 | 0 | 2 | +0.0% | 0.028 | ... | u_manager.u_scan.mask_first\[8\]_reg/D
   [INFO RSZ-0040] Inserted 2 buffers.
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 6 instances.
   ECO: useful skew, 0 registers and clock gates below 0.1 ns
   [INFO RSZ-0032] Inserted 2 hold buffers.
   ECO: 33 nets to route again
   ECO: forecast, changed nets from the global route
   worst slack max 0.104
   worst slack min 0.087

The ECO read the first round's layout as sign-off had (-0.019 ns, three
endpoints). Setup repair then lifted those endpoints to +0.028 ns by two
pin swaps, estimated from placement, so useful skew found nothing left
below the margin. The router's violations on 33 nets went 124, 19, 14, 0,
and no antenna fault was found.

Result
------

::

   OPEN  slack        62 of 63 items passed, 510 s
           fail setup/func3g/slow_1p08V_125C: -0.089851 ns (at least 0),
           g_port[2].u_port.u_ingress.g_rd_onehot.select[3]_reg/Q to g_port[11].u_port.u_egress.g_word[2].data_q[23]_reg/D;
           4 of 30751 endpoints miss, by 0.3106 ns in all
   PASS  electrical   28 of 28 items passed, 503 s
   figures: period_ns=7.042 setup_slack_ns=-0.089851 hold_slack_ns=0.021444

Routed, the swapped pins left the same path at -0.090 ns. A second round
starts from a layout whose extraction is the most accurate view that the
ECO has, and the repair's estimate of the nets that it changes is the
least accurate one. The second round now runs useful skew on the
extracted timing before any repair (``ECO_SKEW_FIRST``, ``eco_7``).
