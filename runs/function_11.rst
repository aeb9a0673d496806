Pacing after a change to 3.0 Gbps mode
======================================

Since commit 6de2eee the manager took the pace level from the link rate
masked with the fabric's mode. After a change to 3.0 Gbps mode that level
rose in the fabric domain while ``link_clk_out`` was stopped, and the port
unit's ``u_pace_sync``, clocked by the stopped link clock, passed it only
at the second edge after the restart. A 1.5 Gbps connection on a 3.0 Gbps
phy then gave tx dwords in the first link cycles back to back, in both
directions of the stream and for a forwarded OPEN as well.

Commit e945edc leaves the mode out of the pace level, which now says only
that the phy carries a 1.5 Gbps connection. Each port unit paces on that
level, its own link-domain link rate and a register of the link switch's
enable of source a (``u_link_switch`` ``on_a``). That enable changes only
while the link clock is stopped, so the register holds the new mode from the
first edge after the restart. In func3g the enable and the port registers
are both clocked by ``link_a``, and in func1g5 sign-off holds the enable at
0, so no new crossing arises. Sign-off's crossings check passes on the
floorplan netlist of e945edc (15 of 15 items; ``structure`` fails there
only because scan is stitched later in the flow). The manager and the route
lookup still take every phy as 1.5 Gbps in 1.5 Gbps mode.

Case
----

``rate_change_back`` in ``tests/conn_cases_tb.sv`` (``make conn-cases``)
has drive 4 open drive 1 at 1.5 Gbps with every phy at link rate 1, and
both stream 400 dwords. The first part starts in 3.0 Gbps mode and changes
to 1.5 Gbps and back, the second starts in 1.5 Gbps mode and changes to
3.0 Gbps. From the first ``link_clk_out`` edge after the restart at 75 MHz
until the pathway ends, ``tx_valid`` of phys 1 and 4 must never be high in
two consecutive link cycles, and every dword must arrive once and in order.

================================ =============================================== ==========
Part                             On 34f8844                                      On e945edc
================================ =============================================== ==========
``rate_change_back``             phys 1 and 4: ``tx_valid`` in link cycles 563   PASS
                                 and 564, 400 of 400 dwords each way
``rate_change_back_slow``        phys 1 and 4: ``tx_valid`` in link cycles 1589  PASS
                                 and 1590, 400 of 400 dwords each way
================================ =============================================== ==========

With ``+sanity`` (no rate change) both parts pass on either commit. The
case sweeps neither the clock phase nor the point of the change, and runs no
other traffic beside the stream. The random bench changes the rate only with
the links idle, so it does not reach this case.

Other checks on e945edc
-----------------------

``tests/run_conn_cases.sh`` gives 12 PASS verdicts. ``make check-function``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        18 of 18 items passed, 176 s
   PASS  coverage     3 of 3 items passed, 182 s
   PASS  mutants      2 of 2 items passed, 866 s

Lines 99.29%, branches 98.83%, mutants 90% (all) and 90% (control). The
survivors are 8, 21, 26, 95 and 106, as in ``runs/function_10.rst``.
``make fourstate``, ``make model-test`` (25 tests), ``make rate-switch``
(seeds 1 to 4, 16 switches each, no dword lost or repeated) and
``make murphi-cases`` pass. ``make arb-stream`` fails as before at starts 0,
1 and 2 (96, 51 and 2 dwords lost).
