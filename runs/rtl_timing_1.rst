Fabric timing in the RTL
========================

These runs took the RTL through synthesis, the floorplan, scan stitching,
global placement (``3_3_place_gp``) and then resizing and detailed placement
(``3_4``, ``3_5``, which run ``repair_design``), each in a variant of its own
(``make -f flow/flow.mk flow-place FLOW_VARIANT=...``). Timing is at the slow
corner with placement parasitics and ideal clocks, with scan flops, clock
gates, 5% OCV and the setup uncertainty in. The mode is the flow's func3g
(``SIGNOFF_MODE`` unset), and func1g5 was read with ``SIGNOFF_MODE=func1g5``.
For every run the 400 worst ``fab_a`` endpoints were grouped by start and end
unit, and the credit loop and the SRAM read paths were reported on their own.

Cause
-----

On the RTL of commit 9208acf every one of the 977 failing ``fab_a`` endpoints
started at the link channel guard. Its enable and clear reached all twelve
port units and the manager in the same cycle, and through them the FIFO
flags, the request and link state, the teardown logic and the crossbar map::

   u_link_guard.sees_b_a_reg/Q (sg13g2_sdfrbpq_1)          0.305
   place39701/X (sg13g2_buf_16)                            0.779
   ...                                          about 40 cells
   u_manager.ingress_flush[3]_reg/D                        10.743
   -4.247   slack (VIOLATED)

Once the guard was cut, the next layers came up one after the other. The
port's active flag fanned out to six buffers and crossed the die into the
manager. The manager computed teardown, collisions, grants and responses in
one cycle from combinational port outputs (``head_valid``, ``egress_empty``,
``req_pending``, events, link state). The route lookup took its lowest
pending phy straight from the manager's state and fanned the choice out to
the 64-bit address mux. Inside the manager and its scan and blockage units,
binary indices were decoded for every wide mux. In the crossbar, a decode of
the ingress Gray pointer and a 7:1 body mux fanned out to every bit at the
source before the cross-die wire.

Fix
---

================================= ============================================== ==================================
Unit                              Change                                         Cycle effect
================================= ============================================== ==================================
``ax_port``                       Registered copy of the guard's fabric enable   Fabric side of the guard one cycle
                                  and clear, registered active flag              later. Link side unchanged, so the
                                                                                 link ports still reopen 6 to 7
                                                                                 link cycles after a reset
``ax_async_fifo``                 Local copies of the active flag for the        None
                                  ingress read and egress write flags, one-hot
                                  read select for the ingress data
``ax_port``                       Forwarded OPEN dword registered a cycle ahead  None
                                  from a one-hot select
``ax_port``                       Broadcast ready registered, given only while   A send waits while the buffer
                                  two entries of the broadcast buffer are free   holds three broadcasts
``ax_port``, ``ax_conn_manager``  Head-valid and egress-empty registered in the  Teardown ends two cycles later
                                  port for the manager and again in the manager.
                                  The egress check waits for two cycles in
                                  ENDING
``ax_conn_manager``               Link state and events registered at the        Events and link changes act one
                                  inputs, the guard enable copied                cycle later
``ax_conn_manager``               Grant from the idle phys of last cycle         None in practice, because grants
                                                                                 are at least four cycles apart
``ax_conn_manager``               Collision pair checked a cycle ahead, backoff  None
                                  without the break term and the pathway mux,
                                  collision phys one-hot
``ax_route_lookup``               Lowest pending phy picked a cycle ahead, link  One more cycle before E. E to
                                  state registered                               result is still 4 cycles
``ax_cm_priority_scan``           Lowest request and collision phys kept one-hot None
                                  in registers
``ax_cm_blockage``                Timeout copied beside the counters, row index  A new timeout takes effect a cycle
                                  one-hot                                        later
================================= ============================================== ==================================

The credit loop (destination full flag, source read, crossbar mux, egress
write) stays in one cycle, and the egress full flag still comes straight
from the synchronized read pointer. Synthesis gates the ingress read
pointer's clock, so the source read now ends on that clock gate.

A trial that held every response one more cycle in the manager moved the
long wire to the port units off the response logic, but the destination's
first dword then reached the source before OPEN_ACCEPT, and the protocol
trace cases (``tests/run_murphi_cases.sh``) failed with lost and early
dwords. It was taken out. A trial that registered ``req_pending`` in the
manager moved every request one cycle later, and the bench's equal-AWT
collision case then saw a microsecond tick inside the compare and chose
the other winner. It was taken out too.

Results
-------

The final RTL was placed with the flow as it stands now, which keeps the
placer out of the spine and the pin channel's mouth with soft blockages.
Before is the RTL of commit 9208acf, placed at the start of this work
without them.

=============================== ================= ================= =================
Figure (slow corner)            Before, ``3_5``   Final, ``3_3``    Final, ``3_5``
=============================== ================= ================= =================
``fab_a`` WNS, func3g           -4.187            -0.971            -0.764
``fab_a`` TNS, func3g           -1,241 ns         -76.5 ns          -61.9 ns
``fab_a`` failing endpoints     949 of 13,791     208 of 15,602     188 of 15,602
Credit loop, full to read       +0.691            +1.072            +1.115
Credit loop, full to egress     +1.231            +0.104            +0.172
Crossbar data to egress word    -0.284            -0.048            -0.044
SRAM read, A_DOUT to register   +0.914            +0.682            +0.530
``link_a`` WNS                  +2.807            +1.633            +1.631
``pclk`` WNS                    +7.785            +7.948            +7.929
``fab_b`` WNS, func1g5          +2.645            not reported      +4.743
=============================== ================= ================= =================

The final worst paths end on the egress write pointer of port 0, from the
manager's ``forward_start`` through the source's head-valid and the crossbar,
and on the manager's response registers, from the partial pathway timeout
through the blockage search::

   u_manager.forward_start[1]_reg/Q -> g_port[0].u_port.u_egress.wr_binary[2]_reg/D   -0.764
   u_manager.u_blockage.ppt_limit_q[3]_reg/Q -> u_manager.resp_code[20]_reg/D        -0.758

Placements of nearly the same netlist differ by up to 0.5 ns, mostly on
paths through buffer chains that the placer builds of ``sg13g2_buf_1``. The
run before the last change, identical but for the broadcast unit's
registered ready, placed at -0.532 (``3_3``) and -0.490 (``3_5``) with a
TNS of -14.6 ns, and its worst path was the broadcast handshake that the
last change removes. One earlier placement of a nearly final netlist with
the soft blockages ended at -9.740 (``3_3``) and -5.920 (``3_5``), with the
scan's key mux and the manager's flush paths stretched across the die,
while the same RTL without the blockages placed at -1.021 and -0.933.

Not done or not checked
-----------------------

* The target of -0.35 ns in func3g is missed by 0.4 ns on the final
  placement (0.14 ns on the one before). Func1g5 meets with 4.7 ns to
  spare. The remaining paths cross the die between the manager and the
  port units (``forward_start`` into the crossbar, ``req_pending`` into the
  collision start) or run through the blockage search into the responses.
* Hold, the fast corner and timing after the clock tree were not looked at.
* The reset bounds and ``link_clk_out`` (the one ``tck`` endpoint) belong to
  the flow's buffering and constraints and were not changed.
* The integration commit 77f2ebe still holds every response one cycle in
  the manager, and its RTL fails the trace cases (51 errors, each a dword
  that reaches the source before OPEN_ACCEPT). The final RTL passes them.
* With the final RTL the top-level bench passes all ten runs, workload at
  3,600 MB/s each way. The RTL of commit 9208acf fails eight of them on the
  same bench, which has gained checks for the trace fixes since.
