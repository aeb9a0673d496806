Timing ECO on the routed design
===============================

``make flow-eco FLOW_THREADS=8`` (flow of commit 4910f48) ran
``flow/eco.tcl`` on the routed database of ``route_4``, beside the sign-off
run of the same layout (``signoff_3``, six cores).

Method
------

The ECO reads the report stage's extraction (``6_final.spef``, nominal RC)
at each corner with its capacitance unit scaled by 1.12 (slow) and 0.88
(fast), as sign-off extracts. On the database of ``route_3`` that gave
exactly the slack of ``signoff_2``'s func3g run (-1.197 and +0.017 ns),
and on this one it gave::

   ECO: slack before repair
   worst slack max -0.578
   worst slack min -0.250
   tns max -6.217

against -0.577 and -0.153 ns in ``signoff_3``'s func3g. It then repairs
slew, capacitance and fanout, setup with a margin of 0.05 ns on every
failing endpoint, and hold with a margin of 0.1 ns, estimating only the
changed nets from their placement. Three earlier ways failed on these
databases (``eco_1``, and a test on ``route_3``'s database): repair under
an incremental global route stopped where a removed buffer joined two nets
(GRT-0703); an incremental route started in a fresh session loaded no
routes at all; and routing 4,212 unrouted nets without the router counting
the wires that stayed grew to over a million markers. The ECO therefore
legalizes only the new and resized cells with every other cell locked,
unroutes only the nets whose cells or pins changed, and routes those
globally and in detail around the wires that stay.

The tool's lines
----------------

::

   [INFO RSZ-0034] Found 16 slew violations.
   [INFO RSZ-0035] Found 114 fanout violations.
   [INFO RSZ-0036] Found 96 capacitance violations.
   [INFO RSZ-0038] Inserted 218 buffers in 217 nets.
   0* | ... | -1.322 | -55.9 | -252.1 | 702 | g_port\[4\].u_port.u_egress.g_word\[1\].data_q\[1\]_reg/D
   final | 21 | 87 | 106 | 0 | 33 | +0.1% | -0.515 | -43.2 | -10.9 | 38 | g_port\[3\]...g_gated.u_gate.u_cell/GATE
   [INFO RSZ-0046] Found 161 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 42 hold buffers.
   ECO: slack after repair, changed nets estimated from placement
   worst slack max -0.515
   worst slack min 0.100
   ECO: 1004 nets to route again
   ECO: 0 nets with diagonal wires routed again
   Total          1598618         45078            2.82%             0 /  0 /  0
   [INFO GRT-0014] Routed nets: 1005

The design repair's 218 buffers, for 114 fanout, 96 capacitance and 16
slew violations by the flow's own limits (sign-off's fanout and
capacitance checks had passed on this layout), took the estimated setup
slack from -0.578 to -1.322 ns on 702 endpoints; timing repair then
recovered it to -0.515 ns on 38. Legalization moved 522 cells, at most 127
um. The detailed router's count of violations on the 1,004 rerouted nets,
then after each round of antenna diodes::

   route:                  10758, 1470, 1307, 9, 0
   49 nets, 87 diodes:     2238, 195, 108, 0
   2 nets, 2 diodes:       119, 10, 3, 0
   [INFO ANT-0002] Found 0 net violations.

The ECO stage ran from 15:50 to 17:34 at eight threads (repair about 25
minutes, the first detailed route about 25, the two antenna rounds the
rest), then the stock final report and GDS.

Result
------

``signoff run signoff/ammer_xbar.toml --only
parasitics,corners,slack,electrical -D final=eco -j 12`` judged the ECO's
layout in every mode and corner (770 s); the other checks were not run on
it::

   fail setup/func3g/slow_1p08V_125C: -2.0802 ns (at least 0),
   g_port[0].u_port.u_ingress.rd_gray_q[0]_reg/Q to g_port[0].u_port.head_valid_q_reg/D;
   87 of 30751 endpoints miss, by 15.4 ns in all
   fail output_hold/shift/fast_1p32V_m40C: -0.002875 ns, u_apb.apb_ready_reg/Q to apb_ready
   fail slew/func3g/slow_1p08V_125C: 8 pins over; worst
   u_route.g_way[4].u_way.u_sram.u_macro/A_DIN[56] 2.244 ns (at most 0.5952)
   fail capacitance/func3g/slow_1p08V_125C: 1 pins over; worst fanout49155/X 305.1 fF (at most 300)

================================ =================== ===============
Figure (sign-off, every mode)    Before (signoff_3)  After the ECO
================================ =================== ===============
Setup WNS (func3g, slow)         -0.577 ns           -2.080 ns
Setup endpoints missing          38                  87
Setup TNS                        -6.216 ns           -15.4 ns
Hold WNS (register paths)        -0.250 ns           met
Output hold (shift, apb_ready)   -0.0007 ns          -0.0029 ns
Slew pins over                   8                   8
Capacitance pins over            0                   1
================================ =================== ===============

The ECO met hold in every mode, shift included, which it does not time,
but it made setup worse. The worst path now runs through 43 buffers of the
ECO's setup repair (``rebuffer49xxx``, mostly ``sg13g2_buf_1`` in series),
which the repair built on a net it estimated from placement; routed, the
chain costs over 5 ns. The SRAM data pins' slew, the ECO's other aim, did
not move. The routed design before the ECO therefore stays the final
layout (``[vars] final = "base"``); ``make flow-eco`` and ``-D final=eco``
rebuild and judge this one.

Next
----

A further attempt would keep the ECO's hold repair, which worked, and
limit its setup repair to sizing, without buffering on estimated wires,
or estimate the changed nets from a global route of them before repair.
