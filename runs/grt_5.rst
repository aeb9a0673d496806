Global route of the trees of cts_4
==================================

The global routing stage ran twice on the tree stage of ``cts_4`` (frozen
RTL, commit 857ca1d): first in the ``make flow-final FLOW_THREADS=12`` run
with the hooks of commit 07df5fc, then, when that run's hold repair proved
too slow, in a variant (``grtq``, four threads, ``do-5_1_grt``) with the
hook of this record. Both routes and both setup repairs are the same; the
second database became the base variant's ``5_1_grt.odb``.

The tool's lines
----------------

::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   Total          3214341       1565244           48.70%             0 /  0 /  0
   0* | ... | -1.654 | -205.7 | -264.3 | 750 | g_port\[0\].u_port.flush_active_q_reg/D
   final | 37 | 444 | 191 | 0 | 161 | +0.2% | -1.062 | -63.3 | -14.0 | 33 | _93447__copy4/GATE

The first run's hold pass then found::

   [INFO RSZ-0046] Found 280 endpoints with hold violations.
    0 | 0 |  0 | 0 | +0.0% | -1.134 | -43.877 | u_route.g_way[0].u_way.u_sram.u_macro/A_ADDR[3]
   10 | 1 | 30 | 0 | +0.0% | -0.849 | -34.248 | u_route.g_way[0].u_way.u_sram.u_macro/A_ADDR[2]
   20 | 2 | 14 | 0 | +0.0% | -0.511 | -27.694 | u_route.g_way[0].u_way.u_sram.u_macro/A_ADDR[4]

Twenty repair steps took 90 minutes, because the pass reroutes after
each move, and the run was stopped there. The second run's log reads
``[INFO RSZ-0033] No hold violations found.``, with 0 antenna violations
after one round of jumpers; the stage took 49 minutes.

Diagnosis
---------

The hold misses lie at the address pins of SRAM way 0. With placement
estimates the same path has +0.144 ns of hold slack at the fast corner
(``u_route.a_set_q[3]_reg`` to ``A_ADDR[3]``, read on ``4_cts.odb``). The
tree stage clocks way 0 from ``clkbuf_6_21__f_clk_fab`` at (244.8,
1330.6) um, below way 4, while way 0's clock pin faces the channel
between ways 2 and 0 at (406.6, 1684.3) um. A placement estimate draws
that wire straight across ways 4 and 2; the global route has to take it
around the macro column, and the SRAM clock arrives late against the
registers that launch its address.

Fix
---

``flow/hooks/global_route.tcl`` keeps the hold repair before global
routing (placement parasitics, 2,194 buffers) and gives the stage's
combined repair a hold margin that no endpoint misses, so that it repairs
setup alone. Hold is repaired with the routed design's extraction in the
ECO (``flow/eco.tcl``). The macro's clock connection itself is unchanged;
choosing a clock net on the pin's side of the macro needs the tree stage
again.

Figures
-------

=============================== =====================
Figure                          This route
=============================== =====================
Overflow                        0 edges
Setup WNS after repair          -1.062 ns
Setup TNS after repair          -63.3 ns
Setup endpoints missing         33
Worst endpoint                  clock gating check of a split gate copy
Hold                            not repaired here (-1.134 ns before)
=============================== =====================

Slack is the flow's, in func3g over both corners, with each corner's
capacitance scaled as sign-off extracts.
