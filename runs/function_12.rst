Pacing at the first edge after a restart at 75 MHz
==================================================

The pace gate of each port unit (``ax_port.sv``) took a register of the
link switch's enable of source a (``link_fast_q``), clocked by the link
clock. After a change to 3.0 Gbps mode that register still held 0 at the
first edge of ``link_clk_out``, so that edge read a dword from the egress
buffer although ``tx_valid`` still held the dword of the last 37.5 MHz
edge. The link layer then sampled ``tx_valid`` high at the first two edges
at 75 MHz, and two dwords of a 1.5 Gbps connection went out back to back.
No dword was lost or repeated.

Commit 448148a paces from the enable itself (``link_fast``). The enable
rises one source-a cycle before its clock gate passes the first edge and
falls at the last edge that the gate passes, so it names the link clock's
source at every edge, the first after a restart included. In func3g the
enable and the tx registers are both clocked by ``link_a``, and in func1g5
sign-off holds the enable at 0, so the paths are ordinary paths in one mode
and constant in the other (``doc/constraints.rst``). The sentence in
``doc/interface.rst`` that stated the break is gone.

Case
----

``rate_change_restart`` in ``tests/conn_cases_tb.sv`` (``make
conn-cases``) has drive 4 open drive 1 at 1.5 Gbps with every phy at link
rate 1, and both stream 400 dwords. Part 0 starts in 3.0 Gbps mode and
changes to 1.5 Gbps and back, part 1 starts in 1.5 Gbps mode and changes to
3.0 Gbps. The testbench samples ``tx_valid`` and ``tx_dword`` of phys 1 and
4 at every rising edge of ``link_clk_out``, in the edge's own time step, so
each sample is what the link layer takes. Two valid samples at consecutive
75 MHz edges fail the case, and every dword must arrive once and in order.
``rate_change_back`` passed on d97e1a0 because its spacing check starts
with the dword registered at the first edge after the restart and never
compares it with the one sampled there.

================================ ============================================== ==========
Part                             On d97e1a0                                     On 448148a
================================ ============================================== ==========
``rate_change_restart``          phys 1 and 4: ``tx_valid`` sampled high at     PASS
                                 edges 1 and 2 after the restart at 75 MHz,
                                 400 of 400 dwords each way
``rate_change_restart_slow``     phys 1 and 4: the same                         PASS
================================ ============================================== ==========

The tx samples of phy 1 at 16 edges before and 15 after the restart at
75 MHz::

   d97e1a0   1111111111111111 110101010101010
   448148a   1111111111111111 101010101010101

With the check made to skip the first edge after a restart, the case passes
on d97e1a0, so the first-edge sample is what catches the fault. With
``+sanity`` (no rate change) both parts pass on either commit. Like
``rate_change_back``, the case sweeps neither the clock phase nor the point
of the change.

Other checks on 448148a
-----------------------

``tests/run_conn_cases.sh`` gives 14 PASS verdicts. ``make
check-function``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  coverage     3 of 3 items passed, 60 s
   PASS  bench        18 of 18 items passed, 61 s
   PASS  mutants      2 of 2 items passed, 536 s

Lines 99.28%, branches 98.83%, mutants 90% (all, 27 of 30) and 90%
(control, 18 of 20). The survivors are 8, 21, 26, 95 and 106, as in
``runs/function_11.rst``. ``make fourstate``, ``make model-test`` (25
tests), ``make murphi-cases`` and ``make rate-switch`` (seeds 1 to 4, 16
switches each, no dword lost or repeated) pass. ``make arb-stream`` fails
as before at starts 0, 1 and 2 (96, 51 and 2 dwords lost).
