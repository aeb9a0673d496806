Detailed route and GDS of the frozen RTL
========================================

The global route of ``grt_3`` (frozen RTL, commit 857ca1d) went through
detailed routing, fill, the final report and the GDS on eight threads
(``make flow-final`` stages, commit b8a698b and the SRAM's GDS of the
following commit). The router's own loop ran alone for most of the run.

Antennas
--------

``route_1`` ended in the stock loop of antenna rounds. Before this run, a
repair on the global routes with a 30% margin (``repair_antennas
-ratio_margin 30`` on ``5_1_grt.odb``) was tried and found nothing::

   [INFO GRT-0012] Found 0 antenna violations.

so diodes are added only on the detailed wires. The stock loop was
replaced by ``flow/hooks/detail_route_antennas.tcl``, which repairs with a
20% margin and stops with an error if faults remain after four rounds. The
margin made no difference: the first round placed 285 diodes, as in
``route_1``.

=================== =========== ============= ==========================
Step                Faulty nets Diodes placed Router's counts per pass
=================== =========== ============= ==========================
Detailed route                                47,145 15,962 14,077 191 0
Check, round 1      149         285           5,538 603 387 1 0
Check, round 2      8           9             503 126 95 1 1 0
Check, round 3      2           5             167 30 20 0
Check, round 4      1           2             48 2 0
Check               0
=================== =========== ============= ==========================

The detailed route took 77 minutes (4,599 s) and the four rounds 104.
Part of the last two rounds ran beside a second route, started as a
fallback in case the loop stopped with faults, and stopped once it ended
clean.

Results
-------

=============================== ================================
Figure                          Value
=============================== ================================
Router violations               0 after each round
Antenna faults                  0
Signal wire                     11.09 m (Metal2 2.34, Metal3 3.84,
                                Metal4 2.02, Metal5 2.89)
Vias                            743,027
Flow's setup slack, func3g      -1.721 ns (TNS -69.68 ns)
Flow's hold slack               -0.278 ns
=============================== ================================

The flow's slack is from its own extraction at nominal RC, read with
``flow/eco.tcl``. The worst setup path ran through 47 single-load buffers
in series (``rebuffer45017`` to ``rebuffer45062``) that the repair after the
tree had strung on a side path of ``g_port[1].u_port.flush_active_q``. The
next paths start at route-table entry registers and reach the lookup
result through drivers of the smallest size on long routed nets (0.43 pF
on one flop's output). The hold misses are at SRAM data inputs of way 2.

The first GDS merge stopped because the SRAM's layout was not given to
the flow::

   [ERROR] LEF Cell 'RM_IHPSG13_1P_256x64_c2_bm_bist' has no matching GDS/OAS cell.

``ADDITIONAL_GDS`` now names the kit's GDS of the macro, and the merge took
a minute.
