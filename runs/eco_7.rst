Timing ECO, second round with useful skew first
===============================================

The second round of ``make flow-eco`` (variant ``eco2``): ``flow/eco.tcl``
with ``ECO_SKEW_FIRST=1`` on the layout of ``eco_5`` and its report-stage
extraction, at eight threads, 22:43 to 23:17 with the stock report and
GDS. Its layout is the final one (``[vars] final = "eco2"``), judged by
the whole sign-off run of ``signoff_5``.

What changed from ``eco_6``
---------------------------

Useful skew now runs first, on the extracted timing of the layout that the
first round left, before any repair whose nets would only be estimated.
The counters that name the ECO's cells start above the first round's, so
the two rounds' names cannot clash.

The tool's lines
----------------

::

   ECO: slack before repair
   worst slack max -0.019
   worst slack min 0.084
   ECO: apb_ready is already driven by eco_apb_ready_delay49052
   ECO: 0 buffers in chains in the routed design
   ECO: 2 SRAM input buffers
   ECO: useful skew, 12 registers and clock gates below 0.1 ns
   ECO: g_port\[11\].u_port.u_egress.g_word\[2\].data_q\[23\]_reg sg13g2_dlygate4sd1_1, setup -0.019 to 0.178 ns, launched 5.512 to 5.507, hold 0.162 to 0.073 (1 sinks)
   ECO: g_port\[11\].u_port.u_egress.g_word\[1\].data_q\[23\]_reg sg13g2_dlygate4sd1_1, setup -0.011 to 0.186 ns, launched 5.558 to 5.552, hold 0.158 to 0.070 (1 sinks)
   ECO: g_port\[11\].u_port.u_egress.g_word\[0\].data_q\[23\]_reg sg13g2_dlygate4sd1_1, setup -0.002 to 0.194 ns, launched 5.417 to 5.411, hold 0.231 to 0.144 (1 sinks)
   ECO: 12 clocks delayed
   ECO: slack after useful skew on the extracted timing
   worst slack max 0.114
   worst slack min 0.025
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 3 hold buffers.
   ECO: 42 nets to route again
   ECO: forecast, changed nets from the global route
   worst slack max 0.114
   worst slack min 0.087

The twelve delayed clocks are the four words of bit 23 of ``g_port[11]``'s
egress, five registers of the manager's scan unit, two split clock gates
of ``_93447_`` and ``g_port[3].u_port.ingress_flush``, each by one
``sg13g2_dlygate4sd1_1``. The router's violations on the 42 rerouted nets
went 82, 18, 18, 0, and no antenna fault was found.

Result
------

The whole sign-off run on this layout (``runs/signoff_5.rst``) ended in
SIGNOFF PASS: setup +0.114 ns (func3g, slow), hold +0.022 ns (shift,
fast), no slew, capacitance or fanout pin over its limit, 0 DRC markers of
the kit's main deck, LVS clean. The forecast had read +0.114 ns and
+0.087 ns. ``eco_7.png`` is this layout, drawn from its DEF by
``flow/save_image.py``.
