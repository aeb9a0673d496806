Timing ECO on the routed database
=================================

``flow/eco.tcl`` ran on the routed database of ``route_2`` (variant
``eco``, six to ten threads) with the flow's own extraction at nominal RC.
It failed twice before repair could run, and twice in detailed routing, so
no repaired layout exists.

Attempts
--------

1. Incremental global routing from the guides kept in the database, then
   ``repair_timing``. The repair stopped on the first net whose guides did
   not reach every pin::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'g_port\[1\].u_port.u_ingress.rd_gray_q\[0\]_reg/Q' ... found route to 1 pins, expected 6

2. A fresh global route first. The router skips every net that has
   detailed wires (``Routed nets: 0``), and ``remove_buffers`` under the
   incremental route then stopped with GRT-0703.

3. Buffers removed and repair run with placement estimates for changed nets
   and the extracted parasitics of all others, then the changed nets
   unrouted and routed globally and in detail. Repair worked::

      ECO: 60 buffers in single-load chains
      [INFO RSZ-0038] Inserted 295 buffers in 313 nets.
      final | ... | -0.195 | -28.3 | -5.4 | 51 | _93521_/GATE
      [INFO RSZ-0032] Inserted 204 hold buffers.

   The detailed router then refused 39 wires left at block and SRAM pins::

      [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2332.8, 923.16)
      end=(2354.4, 923.58), layer Metal3 on net phy10_tx_dword[14]

============================== ============= =================
Figure (flow, func3g, nominal) Routed        After repair
============================== ============= =================
Setup WNS                      -1.721 ns     -0.195 ns
Setup TNS                      -69.68 ns     -28.3 ns
Hold WNS                       -0.278 ns     +0.100 ns
============================== ============= =================

The figures after repair use placement estimates for the changed nets and
were never routed, so they show what repair can reach, not a result.
Removing the chains alone moved the worst path from -1.721 to -1.470 ns.

4. As the third, with every net at a block pin or an SRAM pin unrouted as
   well, 4,212 nets in all. The global route of those nets counted none of
   the wires that stayed (3.9% of the tracks in use), so their guides ran
   through full channels, and the detailed router's first pass grew to
   over a million markers::

      Completing 60% with 1047717 violations.

   The run was stopped there.

Next attempt
------------

Repair on the routed database is not the right place for misses of this
size. The next flow run repairs design and timing at global routing with
the routed estimate (``SKIP_INCREMENTAL_REPAIR`` off, after the overflow
is cleared), adds a hold pass in func1g5, and leaves the routed database
only the last few endpoints, for an ECO that unroutes only its own nets.

A trial of that order ran from the tree stage of ``cts_3`` (variant
``grtfix``, ``SKIP_INCREMENTAL_REPAIR=0``, eight threads). The global route
needed 21 extra rounds to clear its overflow, then ``repair_design``
inserted 82 buffers and ``repair_timing`` reached::

   final | 16 | 43 | 31 | 0 | 23 | +0.0% | -0.088 | -23.3 | -0.3 | 6 | u_manager.collision_source_onehot\[6\]_reg/D

in the flow's func3g with global-route parasitics. Its hold repair (628
endpoints) and the incremental route after it were still running when
this record was written, so it has no routed result.

