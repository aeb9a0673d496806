Placement with setup repair, rebuilt from the committed files
=============================================================

``place_4`` met the placed goal from the global placement of the final
layout, which an earlier machine had made. This record rebuilds the
placement from the committed files on a new machine, at the flow's twelve
threads: synthesis, floorplan and global placement (``3_3_place_gp.odb``),
then the setup repair of ``flow/hooks/place_timing.tcl`` and detailed
placement. ``make -f flow/flow.mk check-placed-timing`` reads each result
(``flow/report_placed.tcl``; slow corner, ideal clocks, scan flops, clock
gates, 5% OCV and the setup uncertainty). The frozen RTL (commit 857ca1d)
is unchanged.

The rebuilt global placement is not the one of the final layout: the
repair found 349 failing endpoints on it, against 190 in ``place_4``.

Runs
----

Passes A and B ran with the hook in the default flow, as ``place_4`` had
it. Pass A used the hook of ``place_4``. Its repair spent its passes on the
forwarded clock's port, ``link_clk_out`` at -5.460 ns, whose path runs
through the clock network that the hook keeps from the repair::

   [INFO RSZ-0094] Found 349 endpoints with setup violations.
       final | 5 | 162 | 23 | 0 | 45 | +0.1% | -5.460 | -26.6 | -8.5 | 15 | link_clk_out

Pass B adds ``set_false_path -to [get_ports link_clk_out]`` inside the
hook's session alone, so that the repair works on the fabric paths. It
then stopped on the manager's response code::

   [INFO RSZ-0094] Found 348 endpoints with setup violations.
       final | 7 | 173 | 30 | 0 | 51 | +0.1% | -0.718 | -33.7 | -15.2 | 61 | u_manager.resp_code\[9\]_reg/D

Pass C is the flow without the hook, the flow that built the signed-off
layout, on the same global placement (variant ``base``, ``make -f
flow/flow.mk check-placed-timing``).

============================== =========== =========== ===========
Figure (slow corner, ``3_5``)  Pass A      Pass B      Pass C
============================== =========== =========== ===========
``fab_a`` WNS, func3g          -0.526 ns   -0.691 ns   -1.870 ns
``fab_a`` TNS, func3g          -2.37 ns    -11.40 ns   -89.69 ns
``fab_a`` failing endpoints    16          56          370
``link_a`` WNS, func3g         +1.622 ns   +1.590 ns   +1.515 ns
``pclk`` WNS, func3g           +2.296 ns   +2.292 ns   +3.026 ns
``fab_b`` WNS, func1g5         not run     +3.654 ns   +3.637 ns
Credit loop (R1)               +0.538 ns   +0.579 ns   +0.711 ns
Crossbar data to egress word   +0.894 ns   +0.936 ns   -0.317 ns
SRAM read (R15), to register   +0.147 ns   +0.153 ns   +0.239 ns
============================== =========== =========== ===========

The guard of pass B, which the committed hook keeps, left a worse figure
than pass A on this placement: with the port out of the way the repair
made other moves on the same manager paths, and neither pass meets the
goal.

The check stops after the func3g report when that fails, so pass A has no
func1g5 figure; the func1g5 reports of passes B and C were run by hand with
the same script and ``SIGNOFF_MODE=func1g5``. Without the repair, the
crossbar path from ``g_port[1]``'s ingress word to ``g_port[8]``'s egress
word also fails (-0.317 ns); the repair mends it. The check fails on this
placement as it should::

   FAIL: fab_a WNS -1.870 ns in func3g, against -0.35 ns

Cause
-----

In both passes the worst paths start at the manager's accept and reject
event registers and end at its response registers. Pass B's worst path
runs through four ``sg13g2_buf_16`` on nets of 0.244, 0.172 and 0.052 pF
from ``u_manager.event_accept[4]_reg``, then through eleven levels of
logic, and its last buffer drives 0.358 pF to
``u_manager.resp_code[9]_reg/D``, whose setup time at that slew is
0.573 ns::

   0.497 v u_manager.event_accept[4]_reg/Q (sg13g2_sdfrbpq_2)
   1.767 v place40053/X (sg13g2_buf_16)
   5.710 ^ _86843_/Y (sg13g2_o21ai_1)        slew 1.009 ns
   6.418 ^ place28282/X (sg13g2_buf_16)      0.358 pF
   6.948 ^ u_manager.resp_code[9]_reg/D      slew 1.010 ns
  -0.691   slack (VIOLATED)

The event register, the response logic and the response register lie far
apart, and repair can size and buffer but not move a register. The
figure therefore follows where global placement puts the manager's
registers: +0.021 ns (four threads) and -0.053 ns (the final layout's
placement, ``place_4``), and -0.526 or -0.691 ns here, against -1.870 ns
without it. The repair does
not meet the goal reliably, and the goal is missed by the flow as built.

What this changes
-----------------

The hook stays in the repository as a trial, run only in the variant
``place_repair`` (``flow/config.mk``); the default flow, which built and
signed off the final layout, is unchanged. The fix that remains is
physical or in the RTL: keep the manager's event, response and port
registers together (a placement region for the manager), or register the
response select one stage earlier. Neither was tried.
