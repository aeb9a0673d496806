Link rate in 1.5 Gbps mode
==========================

The manager paced a phy's tx by that phy's link rate in either mode, and the
same bit decided which phys could carry a 3.0 Gbps connection (the usable
phys of an arbitration, the blockage search and rule 4 of the route lookup).
A phy that carries a request or a pathway across a change to 1.5 Gbps mode
keeps ``link_rate`` 1, since the interface holds it static while the phy is
busy. In 1.5 Gbps mode the link clock is the 1.5 Gbps dword clock, so such a
phy was paced to half of a 1.5 Gbps connection while its partner presented
a dword every link cycle. Nothing holds the partner back, so its ingress
buffer and the phy's egress buffer overflowed and dwords were lost.

Commit 6de2eee masks the link rate that the manager and the route lookup
take in with the fabric's mode (``fabric_on_b``, already synchronized to
``clk_fab``), so the block takes every phy as 1.5 Gbps in 1.5 Gbps mode.
The mode changes only while ``link_clk_out`` is stopped. The interface
document (Link ports, Rate matching) states the new behaviour, and the
reference model has the same rule (``Expander.set_mode``).

Case
----

``rate_change_pacing`` in ``tests/conn_cases_tb.sv`` (``make conn-cases``)
runs two parts, each from its own reset. In the first, drive 3 (link rate 1)
opens drive 4 (link rate 0) at 1.5 Gbps, both stream 400 dwords, and RATE is
written to 1 during the stream. In the second, drive 7 (link rate 1) waits
for drive 2 across the change, drive 2 comes back idle at link rate 0, and
both stream 400 dwords once the request is granted. The testbench's link
layer leaves a cycle out after each dword of a 1.5 Gbps connection while its
phy has link rate 1 or the link clock runs at 3.0 Gbps. Both directions are
checked for every dword, in order and once.

==================================== ================================================ ========
Part                                 On a4515bb                                       On 6de2eee
==================================== ================================================ ========
``rate_change_pacing``               phy 3 received 218 of 400 dwords from phy 4,     PASS
                                     first lost dword 36, 9 after the restart
``rate_change_pacing_wait``          phy 7 received 204 of 400 dwords from phy 2,     PASS
                                     first lost dword 9
==================================== ================================================ ========

::

   FAIL conn case rate_change_pacing, phy 3 received 218 of the 400 dwords that phy 4 sent, first lost dword 36, 9 after the link clock restarted (183 errors)
   FAIL conn case rate_change_pacing_wait, phy 7 received 204 of the 400 dwords that phy 2 sent, first lost dword 9 (196 errors)

With ``+sanity`` the rate change is left out, and both parts pass on either
commit. The case does not check the spacing of ``tx_valid``, sweeps neither
the clock phase nor the point of the change, tests only the change to
1.5 Gbps mode, runs no other traffic beside the stream, and takes arrival
before CLOSED within 100 us as "only delayed". In the second part drive 2's
link rate changes inside its quiet time, so no grant is made while the
fabric still holds the old rate.

The 1.5 Gbps half of ``dest_before_accept`` opened at 3.0 Gbps with every
phy at link rate 1, which the interface already barred in 1.5 Gbps mode. On
6de2eee those OPENs receive REJECT_RATE, so that half now sets link rate 0
on every phy and opens at 1.5 Gbps. The case still fails on dc6e58a (126 of
126 connections lose dwords) and passes on 6de2eee.

Other checks on 6de2eee
-----------------------

``make conn-cases`` passes with all ten verdicts. ``make check-function``::

   PASS  bench        18 of 18 items passed, 44 s
   PASS  coverage     3 of 3 items passed, 50 s
   PASS  mutants      2 of 2 items passed, 376 s

The survivors are 8, 21, 26, 95 and 106, as in ``runs/function_9.rst``.
``make murphi-cases``, ``make fourstate``, ``make model-test`` (25 tests,
one new for the mode) and ``make rate-switch`` (seeds 1 and 2) pass.
``make arb-stream`` fails as before at starts 0, 1 and 2
(``runs/function_7.rst``). Synthesis in the closing run gives 60,989 cells.
