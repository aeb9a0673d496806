Seventh closing run: the layout of the RTL of commit 448148a
=============================================================

A new checkout of commit 448148a with an empty build folder, ``make
flow-final`` to the routed design, then ``RECORD=1 make signoff`` in the
same checkout once the later commits had been pulled into it. The flow ran
at twelve threads, the ECO at eight. The RTL differs from that of
``signoff_14`` in the pacing of the port units only (``runs/function_12.rst``):
the twelve registers ``link_fast_q`` are gone, and each port's pace gate
takes the link switch's enable of source a directly.

``make signoff`` runs the four ECO rounds of ``make flow-eco`` (commit
326ce93) and judges the fourth round's layout (variant ``eco4``).

Stages
------

======================== ========= ===========================================
Stage                    Time      Result
======================== ========= ===========================================
Synthesis                0:46      61,267 cells, 14,161 registers
Placement                about 8   fab_a -0.397 ns in func3g (10 endpoints,
                         min       TNS -1.93 ns)
Clock tree               6:51      735 hold buffers
Global route             1:21:27   0 overflow; 2,232 hold buffers ahead of
                                   the route; setup -0.630 ns, TNS -5.38 ns
                                   with the global route's parasitics
Detailed route           42:51     0 violations, clean after 3 antenna
                                   rounds
ECO round 1, first start 0:55      stopped with signal 11 in the diode
                                   stage (see below)
ECO round 1 (ff7d1ea)    0:55      setup -0.212 ns on the routed design with
                                   its extraction; 0 failing endpoints in
                                   the forecast; sign-off read -0.016 ns
                                   (2 endpoints)
ECO round 2              about 56  sign-off's slack and electrical checks
                                   pass (+0.086 ns)
======================== ========= ===========================================

The machine ran this flow faster than it ran ``signoff_14`` (detailed
route 43 minutes against 1 hour 42), and the repair before the route left
far less to do: 2,232 hold buffers against 5,975, and -0.630 ns at global
route against -1.407 ns.

Checks beside the flow
----------------------

Run by hand in the run's checkout on the base variant::

   floorplan passed             (core 2314.6 x 1780.4 um, aspect 1.300,
                                 utilization 47.5%, 1,157 pins on their
                                 edges, 16 chains)
   placed-timing failed         fab_a -0.397 ns (goal -0.35 ns)
   clocks at the tree stage     4 misses: fabric insertion 2.322 ns
                                (func3g) and 2.303 ns (func1g5) against
                                2.25 ns, link skew 0.360 ns against 0.35 ns
   early (sign-off --early)     constrained 26 of 26, sdc 34 of 34

Sign-off of the routed design
-----------------------------

``signoff run signoff/ammer_xbar.toml -D final=base`` (commit 676b893)
gave SIGNOFF FAIL with 25 checks passing::

   FAIL  electrical   27 of 28 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: tck
   FAIL  slack        62 of 63 items passed
         fail setup/func3g/slow_1p08V_125C: -0.21218 ns (at least 0),
         u_manager.path[49]_reg/Q to u_manager.rotate_start[5]_reg/D;
         18 of 34967 endpoints miss, by 1.764 ns in all
   FAIL  constrained  25 of 26 items passed
         fail endpoints/func1g5: 1 endpoints are unconstrained:
         u_link_switch.u_enable_a_seen.stage1_q_reg/D

Hold passed at +0.034 ns. The ECO's first step buffers ``tck``, and its
repair takes the setup paths. The ``record`` check compares the figures
with those kept in ``runs/signoff.csv`` and fails on every change of
design, as it must until a run passes.

The unconstrained endpoint is new with this RTL. The link switch's enable
of source a now reaches every port unit's tx logic, the hold repair put
three delay cells between the enable register (``u_link_switch.on_a_reg``)
and ``u_stop_a``, and the walk of ``ammer_xbar.sdc``, which passes only
buffers, set the func1g5 constant on the first delay cell. The register
stayed free on the stopped ``link_a``, and ``u_enable_a_seen`` sampled it
with no arrival. Commit 15832f1 adds ``constraints/switch_enables.sdc``,
which walks through delay cells as well and stops with an error where it
meets no register; sign-off and the hand-off views read it, the flow does
not. OpenSTA on the routed database then shows ``on_a_reg/Q`` at constant 0
and no unconstrained endpoint behind it, and sign-off's ``constrained``,
``sdc`` and ``exceptions`` checks pass on the routed design (26 of 26, 34
of 34, 3 of 3). With the walk through delay cells taken out, the file
stops on ``hold47439``.

ECO round 1
-----------

The first start of the round stopped after its detailed route::

   [INFO ANT-0002] Found 19 net violations.
   detail_route_antennas: round 1
   [INFO GRT-0012] Found 19 antenna violations.
   Signal 11 received
    3# grt::RepairAntennas::setDiodeLoc(odb::dbInst*, odb::dbITerm*, ...

The best-key enable step had removed one of the flow's diodes
(``ANTENNA_483``) with the enable's old buffer tree. The routed design held
``ANTENNA_1`` to ``ANTENNA_927``, 927 diodes, and ``repair_antennas`` numbers
a new diode from the count, so it met a name in use. A probe on the routed
database crashed the same way after removing that diode, and ran through
the insertion once ``ANTENNA_927`` had been renamed ``ANTENNA_483``
(commit ff7d1ea). The round then ran to its end::

   ECO: 37 delay cells at ports timed against the mean tck arrival
   ECO: tck buffered
   ECO: best-key enable: 4 cells moved 1004 um to (484.1, 916.6), 7 input
        buffers, 9 group buffers, 4 far buffers, 1 diodes removed
   ECO: 6 buffers for nets over the fanout limit
   ECO: 10 SRAM input buffers
   ECO: 8 clocks delayed, 0 left on port registers or SRAMs, 0 left at the tree limits
   ECO: 354 nets to route again
   ECO: 0 setup endpoints failing in the forecast
   detail_route_antennas: clean after 2 rounds of repair
   antenna_strict: 230194 gates checked, 24 within 2.0% of the limit
   antenna_strict: clean after 1 rounds

Sign-off of round 1
-------------------

``signoff run signoff/ammer_xbar.toml -D final=eco`` (commit ff7d1ea)::

   FAIL  slack        62 of 63 items passed
         fail setup/func3g/slow_1p08V_125C: -0.016334 ns (at least 0),
         u_manager.state[32]_reg/Q to u_manager.rotate_start[2]_reg/D;
         2 of 34967 endpoints miss, by 0.03077 ns in all

The other 27 checks pass, among them hold (+0.014 ns worst of hold,
removal and output hold), electrical (28 of 28, ``tck`` buffered), power
(98.225 mW), IR drop, DRC (the kit's main rules), LVS, routing,
equivalence, the gate-level bench, crossings, constrained and sdc.
``record`` fails on the figures kept from an earlier design, as it does
until a run passes with ``--record``.

Project scripts on round 1::

   scan shift      PASS, 16 chains intact, every root edge from tck
                   (14,133 of 14,161 scan flops in the measured chains)
   clock trees     targets met (ns)

   mode     corner tree       min     max    mean    skew  port off
   func3g   slow   fabric   2.089   2.566   2.284   0.477     0.234
   func3g   slow   link     1.778   2.186   1.961   0.408     0.224
   func3g   slow   SRAM clock at most -0.138 ns against its read registers
   func1g5  slow   fabric   2.066   2.543   2.261   0.477     0.234
   func1g5  slow   link     1.749   2.156   1.932   0.408     0.224

========================== ================= ================= ===============
Figure                     Routed design     Round 1           Limit
========================== ================= ================= ===============
Setup, func3g slow         -0.212 ns (18)    -0.016 ns (2)     0
Setup TNS                  -1.764 ns         -0.031 ns         0
Hold, removal, output hold +0.034 ns         +0.014 ns         0
Port buffers               ``tck`` bare      pass              every port
Constrained endpoints      1 (func1g5)       0                 0
Power                      98.009 mW         98.225 mW
========================== ================= ================= ===============

Round 2
-------

``make signoff`` went on to the second round (variant ``eco2``) from round
1's layout. Its own reading of that layout before its edits, with the
extraction scaled as sign-off scales it, was -0.057 ns (TNS -0.159 ns), and
its repair and forecast left no failing endpoint. Its diode stage needed
four rounds of repair, the most that the stage allows, and the strict
stage found nothing. The round took about 56 minutes.

``signoff run signoff/ammer_xbar.toml -D final=eco2 --only
slack,electrical``::

   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed

The worst setup is +0.086 ns (``u_manager.state[32]`` to
``u_manager.rotate_start[3]``, func3g, slow corner) and the worst hold,
removal or output hold +0.015 ns. No other check ran on this layout.
``make signoff`` had started the third round when this record was
written.

What was not run
----------------

Rounds 3 and 4, the whole sign-off of round 4 (the layout that ``make
signoff`` judges), the project's scripts on it, the strict antenna deck on
any layout of this run, the placed check of func1g5 (``check-placed-timing``
stops at the fab_a miss), the hand-off views, and the extra DRC rule sets.
The build folder was kept outside the checkout. The stamps hash each
input's path with its contents, so a ``make signoff`` in that same checkout
resumes from the first round whose result is missing, and one in another
checkout starts again from synthesis.
