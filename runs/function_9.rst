Seven RTL repairs and their directed cases
==========================================

Seven defects of the frozen RTL of commit dc6e58a were repaired together in
commit f12c513, each with a case of a new directed testbench,
``tests/conn_cases_tb.sv`` (``make conn-cases``), that fails on dc6e58a and
passes on f12c513. The testbench drives the block at its ports only, except
that ``reset_sram_pins`` watches the pins of the six SRAM macros and
``link_state_cross`` is built with ``tests/ax_sync_skew.sv``, a model of the
synchronizer in which each bit resolves one edge early or late at random
(seeded) when its input changes within 3 ns of the capturing edge.

Cases
-----

============================ ===================================================== ==================
Case                         On dc6e58a                                            On f12c513
============================ ===================================================== ==================
``dest_before_accept``       126 of 126 connections lost dwords (1 to 6 dwords     PASS
                             before the ACCEPT, ACCEPT 0 to 12 link cycles later,
                             both modes)
``wait_port_down``           no terminating response in 100 us                     PASS
``wait_port_down_rate``      no terminating response in 100 us                     PASS
``collision_awt``            9 of 12 collisions decided for k                      PASS
``mixed_rate_grant``         12 of 12 runs put the 1.5 Gbps OPEN on phy 8          PASS
``collision_late_break``     4 of 52 runs lost k's pathway                         PASS
``reset_sram_pins``          60 macro pin changes between clock edges              PASS
``link_state_cross``         9 of 1,080 trials forwarded a 3.0 Gbps OPEN to a      PASS
                             1.5 Gbps phy
============================ ===================================================== ==================

::

   FAIL conn case dest_before_accept, 126 of 126 connections lost dwords, first at 3.0 Gbps, 1 dwords before the ACCEPT, ACCEPT 0 cycles after the first: phy 3 received 20 of 21 dwords (126 errors)
   FAIL conn case reset_sram_pins, 60 macro pin changes between clock edges, first way 0: A_MEN 0 A_WEN 0 A_REN 1 A_ADDR 00 changed at 46749.417 ns, 1.100 ns after the rising edge of A_CLK (1 errors)
   FAIL conn case link_state_cross, trial 202, phy 9 up 15 cycles after phy 10's CLOSED: phy 9: 3.0 Gbps OPEN of phy 0 forwarded while link_rate is 0 (1.5 Gbps) (9 errors)

Each case also has a variant with correct stimulus (``PLUSARGS=+sanity``),
which passes on dc6e58a, so that no case fails by construction. The first
version of ``dest_before_accept`` still failed on f12c513, because its own
checker expected OPEN_ACCEPT only after the destination's ACCEPT event. The
repaired rule takes the destination's first dword as its acceptance, so the
checker now does the same, and the case still fails on dc6e58a for the lost
dwords. ``reset_sram_pins`` reads all 90 other table entries back through
lookups after the resets; that part cannot fail in RTL simulation and found
no altered entry on either commit.

The repairs
-----------

* The destination's ingress buffer is no longer held until its ACCEPT has
  crossed. Its first dword counts as the ACCEPT in the manager, and the
  source's port unit gives OPEN_ACCEPT in the link cycle in which that
  dword leaves, dropping the fabric's own OPEN_ACCEPT that follows.
* A waiting request whose port has had no usable phy over two microsecond
  ticks is rejected (REJECT_NO_DESTINATION or REJECT_RATE). The blockage
  sweep marks such requests.
* A collision OPEN's AWT does not count while the verdict waits.
* An arbitration keeps the idle phys from which its requests were chosen,
  and a phy freed during the scan goes to the winner only if every request
  that can use it took part.
* The quiet time starts at every pathway end, and a request taken before
  the end is routed only after it.
* The SRAM enables clear synchronously on the fabric reset, and the
  address and data registers have no reset.
* The link state crosses as ready and ready-at-3.0, formed in the link
  domain.

The source-side limit of the ingress buffer (``make arb-stream``,
``runs/function_7.rst``) has another cause and is unchanged: the case fails
on f12c513 as on dc6e58a.

Sign-off's function levels
--------------------------

``make check-function`` on f12c513, and again with the bench of commit
baa8f0a, which adds a phase to the rejects run for the wait reject::

   PASS  bench        18 of 18 items passed, 66 s
   PASS  coverage     3 of 3 items passed, 92 s
   PASS  mutants      2 of 2 items passed, 542 s

============================== ===================== =====================
Figure                         f12c513, old bench    baa8f0a
============================== ===================== =====================
Mutants caught, all            26 of 30 (86.7%)      27 of 30 (90%)
Mutants caught, control        18 of 20 (90%)        18 of 20 (90%)
Line coverage                  98.996%               99.283%
Branch coverage                98.239%               98.826%
Survivors                      8, 21, 25, 26, 95,    8, 21, 26, 95, 106
                               106
============================== ===================== =====================

Survivor 25 was new: the guard of the wait reject inverted in
``u_manager.unreachable_q``. The new phase catches it, and the same phase
fails on all ten waiting phys with the reject forced off in a scratch copy
of the RTL. Survivors 8, 21, 26, 95 and 106 are those of
``runs/function_6.rst`` (106 was numbered 105 there).

Other checks on f12c513: ``make murphi-cases`` (21 cases), ``make
fourstate``, ``make rate-switch`` and ``make model-test`` (24 tests, with
the reference model brought to the repaired rules in commit 187e0c3) pass.

Cell count
----------

The stock area script of the flow's synthesis gave 66,115 cells on f12c513
(65,302 on dc6e58a), above the ceiling of 66,000 cells. About 5,100 of them
were the buffers of the script's ``buffer -c`` step, which the floorplan
removes (``REMOVE_ABC_BUFFERS``). Commit a1b43fd maps with the same script
less that step (``flow/abc_area.script``), and the synthesized netlist
holds 61,021 cells with no buffer. The floorplan starts from the same logic
either way.
