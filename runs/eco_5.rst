Timing ECO, fifth attempt: slow drivers buffered (first round)
==============================================================

``flow/eco.tcl`` as committed with this record (its header comment was
reworded after the run), on the routed database of ``route_4``, at eight
threads from 20:26 to 21:29 including the stock report and GDS. The run
was made in a folder of its own beside ``eco_4`` and then took the place
of variant ``eco``, the first round of ``make flow-eco``. Sign-off judged
it with ``signoff run signoff/ammer_xbar.toml --only
parasitics,corners,slack,electrical -D final=eco -j 12`` (535 s).

What changed from ``eco_4``
---------------------------

One step, between setup repair and useful skew: a ``sg13g2_buf_8`` beside
each gate on a path below the margin whose output slew is over 0.8 ns,
kept only where the path's endpoint gains. Several gates of the library
come in one size only (``nand4_1``, ``o21ai_1``, ``a221oi_1``), and setup
repair, working from a placement estimate of the wire that they drive,
had left them.

The tool's lines
----------------

::

   ECO: delay cell before apb_ready, setup 8.877 to 8.666 ns
   ECO: 56 buffers in chains in the routed design
   ECO: 9 SRAM input buffers
   ECO: slack after setup repair, changed nets estimated from placement
   ECO: 49 new buffers in chains
   ECO: 2 slow drivers on paths below 0.1 ns
   ECO: _92550_/Y slew 1.561 ns, buffered, endpoint -0.461 to 0.011 ns
   ECO: _86843_/Y slew 0.849 ns, buffered, endpoint -0.236 to 0.208 ns
   ECO: slack after buffering slow drivers
   worst slack max -0.248
   tns max -2.327
   ECO: useful skew, 18 registers and clock gates below 0.1 ns
   ECO: 18 clocks delayed
   ECO: useful skew, 10 registers and clock gates below 0.1 ns
   ECO: 10 clocks delayed
   [INFO RSZ-0046] Found 175 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 42 hold buffers.
   ECO: slack after repair, changed nets estimated from placement
   worst slack max 0.104
   worst slack min 0.100
   max displacement           77.3 u
   ECO: 624 nets to route again
   ECO: forecast, changed nets from the global route
   worst slack max 0.112
   worst slack min -0.066

With the ``nand4_1`` of the ``_93447_`` enable buffered, every one of
those gates could take a delay cell, and no endpoint was left below the
margin by the estimate. The detailed router's violations on the 624
rerouted nets went 2622, 537, 493, 3, 0; one antenna round (7 nets, 18
diodes) went 505, 57, 26, 0 and left no antenna fault.

Result
------

::

   FAIL  electrical   28 of 29 items passed, 529 s
           fail pending/*: nothing fails under the pending row ammer_xbar:electrical: remove the row
   OPEN  slack        62 of 63 items passed, 534 s
           fail setup/func3g/slow_1p08V_125C: -0.019488 ns (at least 0),
           g_port[2].u_port.u_ingress.g_rd_onehot.select[3]_reg/Q to g_port[11].u_port.u_egress.g_word[2].data_q[23]_reg/D;
           3 of 30751 endpoints miss, by 0.03272 ns in all
   figures: period_ns=7.042 setup_slack_ns=-0.019488 hold_slack_ns=0.02143

================================ =========== =========== =========== ===========
Figure (sign-off)                signoff_3   eco_3       eco_4       This layout
================================ =========== =========== =========== ===========
Setup WNS (func3g, slow)         -0.577 ns   -0.467 ns   -0.409 ns   -0.019 ns
Setup endpoints missing          38          9           5           3
Setup TNS                        -6.216 ns   -3.159 ns   -1.433 ns   -0.033 ns
Hold WNS, every mode and corner  -0.250 ns   -0.0027 ns  +0.0216 ns  +0.0214 ns
Slew, capacitance, fanout        8 over      none over   none over   none over
================================ =========== =========== =========== ===========

Every electrical check passes (the pending row for them was removed), and
hold in every mode and corner. The three misses are crossbar paths from
``g_port[2]``'s ingress read select to the bit 23 of three of
``g_port[11]``'s egress words, which the estimate had put above the
margin. The forecast read +0.112 ns where sign-off read -0.019 ns; on
``eco_3`` the two had differed by 0.078 ns the same way.

``make flow-eco`` now runs a second round of the same script on this
layout and its new extraction (variant ``eco2``), whose layout is the
final one.
