Bench and mutants on the first integrated RTL
=============================================

Two sign-off runs of the function group were made on the integrated RTL
with ``ROUTE_WAYS`` = 6, each with its own output folder.

Mutants with the workload run alone
-----------------------------------

``design.json`` then listed only the workload run. The bench passed and the
mutant check failed::

   PASS  bench        9 of 9 items passed, 1159 s
   FAIL  mutants      0 of 2 items passed, 3108 s
           fail all: 43.333 % (at least 85), 13 of 30 caught (1 others proved equivalent, 1 set aside)
           fail control: 55 % (at least 70), 11 of 20 caught (1 others proved equivalent)
   figures: bench_ingress_mb_per_s=3600.1 bench_egress_mb_per_s=3600.1

A streaming workload exercises the data path and little else, so the
survivors lie in the route verdicts, the register writes, the reset and
guard logic and the blockage search. The other bench runs are written for
exactly those, so the check waits until they pass.

All ten runs
------------

With every run listed, six pass and four fail::

   FAIL  bench        14 of 18 items passed, 1246 s
     fail run/test=resets: [5.667 us] resets: ERROR APB write 00000633 to 108 ended with slverr
     fail run/test=fabric_apb: [19.467 us] fabric_apb: ERROR APB write 00000644 to 108 ended with slverr
     fail run/test=rejects: [5.667 us] rejects: ERROR APB write 000006a5 to 108 ended with slverr
     fail run/test=blockage: [10.198 us] blockage: ERROR request 3 (phy 9 to 5000c50020000010): expected response 0 did not come in time

The first three write route table way 6. The route table has six ways
(0 to 5), and the interface answers a TABLE_CMD write to a way at or above
``ROUTE_WAYS`` with ``apb_slverr``, so the design is right and the bench's
way count must follow. In the blockage run phy 9's request is now granted
after the 32-cycle quiet time that model checking called for, and the
bench's window still covers the whole connection. Each of the four stands
in ``signoff/pending`` until the bench follows the interface.

Almost all of each run's time is the C++ compile of the bench, whose
scoreboard is unrolled over the twelve phys. The runs themselves take under
a second each.

============================= ============= =============
Figure                        Workload only All ten runs
============================= ============= =============
Runs passing                  1 of 1        6 of 10
Bench check time              1,159 s       1,246 s
Ingress, MB/s                 3,600.1       3,600.1
Egress, MB/s                  3,600.1       3,600.1
Mutants, all                  43% (13/30)   not run
Mutants, control              55% (11/20)   not run
============================= ============= =============
