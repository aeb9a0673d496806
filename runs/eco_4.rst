Timing ECO, fourth attempt: useful skew and apb_ready
=====================================================

``flow/eco.tcl`` on the routed database of ``route_4`` (variant ``eco4``,
eight threads, 19:50 to 21:05, then the stock report and GDS), with two
steps added to ``eco_3``: a delay cell ahead of ``apb_ready`` and useful
skew at the endpoints that repair leaves. It lacked the slow-driver step
of ``eco_5``. Sign-off judged it with ``--only
parasitics,corners,slack,electrical -D final=eco4 -j 6`` (535 s). Two
earlier starts of this variant stopped in the script itself and are not
counted: a second skew pass reused the first pass's cell names, and a
``replace_cell`` on the ``apb_ready`` driver left the estimator's state
inconsistent for the next ``remove_buffers`` (EST-0104); both steps now
only insert and remove buffers.

The steps
---------

* ``apb_ready``: in shift every output is timed against the mean arrival of
  the tck registers, and this one missed its hold by 0.7 ps at the fast
  corner in ``signoff_3`` and 2.7 ps in ``eco_3``. A
  ``sg13g2_dlygate4sd1_1`` now sits between its port buffer and the port;
  its func3g setup went from 8.877 to 8.666 ns.
* Useful skew: for each register or clock gate whose setup slack is below
  the margin (0.1 ns), a delay cell beside its clock pin, the shortest of
  ``sg13g2_dlygate4sd1_1``, ``sd2`` and ``sd3`` that meets the endpoint,
  kept only if every path that its clock launches keeps 0.05 ns and its
  data inputs' hold stays above -0.15 ns (the hold repair then mends them).
  For a clock gate, every register and SRAM below it counts. Two passes.

The tool's lines
----------------

::

   ECO: delay cell before apb_ready, setup 8.877 to 8.666 ns
   ECO: useful skew, 23 registers and clock gates below 0.1 ns
   ECO: _93447__copy4 left, setup -0.461 ns, launched -0.139, hold 0.110
   ECO: _93447__copy1 sg13g2_dlygate4sd2_1, setup -0.451 to -0.174 ns, launched 0.510 to 0.212, hold 0.167 to 0.060 (19 sinks)
   ECO: _93447__copy6 sg13g2_dlygate4sd3_1, setup -0.428 to 0.098 ns, launched 1.411 to 0.824, hold 0.192 to -0.063 (1 sinks)
   ECO: u_manager.resp_code\[9\]_reg sg13g2_dlygate4sd2_1, setup -0.236 to 0.037 ns, launched 5.575 to 5.270, hold 0.255 to 0.126 (1 sinks)
   ECO: 20 clocks delayed
   ECO: useful skew, 17 registers and clock gates below 0.1 ns
   ECO: 11 clocks delayed
   ECO: forecast, changed nets from the global route
   worst slack max -0.372
   worst slack min -0.066
   tns max -1.235

The first pass delayed 20 clocks, most of them split clock gates of
``g_port[3]``'s egress words and manager registers. Three of the
``_93447_`` gates could not be delayed, because registers below them
already launch paths that miss: the enable of these gates comes from
``u_manager.u_scan.a_address[1]`` through about 5.9 ns of logic, and
registers under the gates feed that logic, so a later clock moves both
ends. The detailed router's violations on 636 rerouted nets went 2637,
542, 520, 2, 0; one antenna round (8 nets, 11 diodes) left none.

Result
------

::

   OPEN  slack        62 of 63 items passed, 534 s
           fail setup/func3g/slow_1p08V_125C: -0.40908 ns (at least 0),
           u_manager.u_scan.a_address[1]_reg/Q to _93447__copy4/GATE; 5 of 30751 endpoints miss, by 1.433 ns in all
   figures: period_ns=7.042 setup_slack_ns=-0.40908 hold_slack_ns=0.021594

================================ =================== =================== ===================
Figure (sign-off)                ``signoff_3``       ``eco_3``           This layout
================================ =================== =================== ===================
Setup WNS (func3g, slow)         -0.577 ns           -0.467 ns           -0.409 ns
Setup endpoints missing          38                  9                   5
Setup TNS                        -6.216 ns           -3.159 ns           -1.433 ns
Hold, every mode and corner      -0.250 ns           -0.0027 ns          +0.0216 ns
                                                     (apb_ready, shift)
Slew, capacitance, fanout        8 slew pins over    none over           none over
================================ =================== =================== ===================

Hold is met everywhere, ``apb_ready`` in shift too, and every electrical
check passes. The five misses are the ``_93447_`` gates. On ``eco_3``'s
layout with sign-off's extraction, a ``sg13g2_buf_8`` beside the
``sg13g2_nand4_1`` of that path (output slew 1.560 ns) took the worst
endpoint from -0.467 to -0.017 ns, and one beside an ``o21ai_1`` on a
manager path from -0.145 to +0.526 ns, in an OpenROAD session that only
estimated the new nets. That step is ``eco_5``'s.
