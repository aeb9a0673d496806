Timing ECO, third attempt: chains out, SRAM inputs buffered
============================================================

``flow/eco.tcl`` on the routed database of ``route_4`` (variant ``eco``,
eight threads, 18:55 to 19:50, then the stock report and GDS), in the
form it had before the useful-skew and ``apb_ready`` steps of
``eco_4`` were added; that form was not committed on its own. Sign-off
judged the result with ``signoff run signoff/ammer_xbar.toml --only
parasitics,corners,slack,electrical -D final=eco -j 6`` (612 s); the
other checks were not run on it.

What changed from ``eco_2``
---------------------------

``eco_2`` had shown two causes (``runs/eco_2.rst``): setup repair strings
buffers in series, and the design repair's 218 buffers for the flow's own
fanout and capacitance limits cost 0.7 ns of setup. This attempt:

* removes every chain of more than three buffers that each drive only the
  next one. The routed design already held two, built by the flow's own
  repair before routing: 40 buffers (``rebuffer45537`` to
  ``rebuffer45582``) on the path into ``g_port[0].u_port.flush_active_q``,
  which alone gave that path its -0.505 ns in ``signoff_3``, and 16 more.
  Removing them took the estimated TNS from -6.217 to -5.720 ns;
* runs no design repair;
* puts a buffer in the channel beside each SRAM input pin whose slew is
  within 20% of its limit, driving that pin and the same net's pin on the
  facing macro row (the two rows' pins of one channel lie 100.3 um apart),
  and a ``sg13g2_buf_16`` beside way 0's clock pin (0.607 ns against
  0.5952): nine buffers in all. The pins carry their limit on the bus,
  and repair from a placement estimate never saw the routed detours round
  the macro column that broke it;
* repairs setup with a margin of 0.1 ns (gate cloning off), then removes
  the chains that this repair built (10 and 39 buffers, again), repairs
  by sizing only, and repairs hold with a margin of 0.1 ns;
* prints a forecast from a global route of the changed nets, with every
  other net's extraction kept.

The tool's lines
----------------

::

   ECO: slack before repair
   worst slack max -0.578
   worst slack min -0.250
   tns max -6.217
   ECO: chain of 40 buffers from rebuffer45582 to rebuffer45537
   ECO: chain of 16 buffers from rebuffer48930 to rebuffer48915
   ECO: u_route.g_way[4].u_way.u_sram.u_macro/A_DIN[56] slew 2.328 ns, sg13g2_buf_4 at (722.5, 1330.8)
   ECO: 9 SRAM input buffers
   [INFO RSZ-0040] Inserted 62 buffers.
   [INFO RSZ-0051] Resized 46 instances: 46 up, 0 up match, 0 down, 0 VT
   ECO: chain of 10 buffers from rebuffer49139 to rebuffer49076
   ECO: chain of 39 buffers from rebuffer49223 to rebuffer49185
   [INFO RSZ-0032] Inserted 39 hold buffers.
   ECO: slack after repair, changed nets estimated from placement
   worst slack max -0.461
   worst slack min 0.100
   tns max -5.650
   max displacement           77.3 u
   ECO: 487 nets to route again
   ECO: forecast, changed nets from the global route
   worst slack max -0.389
   worst slack min -0.066
   tns max -2.531

The detailed router's violations on the 487 rerouted nets went 2372, 399,
376, 1, 0; one round of antenna repair (8 nets, 22 diodes) went 519, 71,
38, 0, and then no antenna fault remained.

Result
------

::

   FAIL  electrical   28 of 29 items passed, 606 s
           fail pending/*: nothing fails under the pending row ammer_xbar:electrical: remove the row
   OPEN  slack        61 of 63 items passed, 612 s
           fail setup/func3g/slow_1p08V_125C: -0.46668 ns (at least 0),
           u_manager.u_scan.a_address[1]_reg/Q to _93447__copy1/GATE; 9 of 30751 endpoints miss, by 3.159 ns in all
           fail output_hold/shift/fast_1p32V_m40C: -0.002744 ns (at least 0), u_apb.apb_ready_reg/Q to apb_ready

================================ =================== ===================
Figure (sign-off)                ``signoff_3``       This layout
================================ =================== ===================
Setup WNS (func3g, slow)         -0.577 ns           -0.467 ns
Setup endpoints missing          38                  9
Setup TNS                        -6.216 ns           -3.159 ns
Hold on registers                -0.250 ns           met in every mode
Output hold (shift, apb_ready)   -0.0007 ns          -0.0027 ns
Slew, capacitance, fanout        8 slew pins over    none over
================================ =================== ===================

Every electrical check passes, and hold on every register in every mode
and corner. The forecast (-0.389 ns) was 0.08 ns better than sign-off.
What is left is one family of split clock gates, ``_93447_`` and its seven
copies, whose enable comes from ``u_manager.u_scan.a_address[1]`` through
about 5.9 ns of logic, 1.30 ns of it in one ``sg13g2_nand4_1`` driving
86.6 fF, and which the tree clocks about 1 ns ahead of that register; and
``apb_ready``'s output hold in shift, which the flow does not time.
``eco_4`` adds useful skew at the failing endpoints and a delay cell ahead
of ``apb_ready``.
