Second closing run
==================

``make`` with ``RECORD=1`` from a clean checkout with an empty build
folder, 12 threads for the flow and 8 for the ECO, started once. The flow
to the routed design is that of commit 7bb5bf4 (tree nets named apart from
their buffers, a slew and load repair after the final global route). The
ECO is that of commit 7b1c190, taken into the checkout while the run was in
global routing, before the ECO stage was reached; that commit changes
``flow/eco.tcl`` alone (``runs/eco_9.rst``), which no stage before the ECO
reads, and the stages' content stamps show no earlier stage redone.

Stages
------

======================== ========= ===========================================
Stage                    Time      Result
======================== ========= ===========================================
Synthesis to placement   about 50  placed in the frozen outline (short
                         min       diagnostic runs shared the machine)
Clock trees (``cts_7``)  6:31      fabric 2.290 and 0.323 ns, link 2.327 and
                                   0.333 ns against 2.25 and 0.35 ns
Global route (``grt_8``) 1:14:46   0 overflow, setup -3.812 ns on the global
                                   route's parasitics
Detailed route           39:58     0 violations, clean after 3 antenna rounds
ECO round 1              about 75  see below; 0 pieces below the minimum
                         min       metal area (``eco_9``)
ECO round 2              about 55  detailed routes clean, see below
                         min
======================== ========= ===========================================

Routed, before the ECO
----------------------

The first round read the routed design at setup -3.558 ns, hold
-0.429 ns and TNS -375.998 ns with its own extraction, and with no STA-1652
warning: the tree nets' extracted nodes are now read in full. The worst
slews are on nets that run from the route lookup into the SRAM pin channel
and back, for example ``u_route.g_way[1].u_way.entry_q[57]``, driven by an
``sg13g2_sdfrbpq_1``, with four pins 662 um apart (half-perimeter) and
0.76 pF of routed load, and ``net37495``, driven by an ``sg13g2_buf_2``
over 1,203 um.

ECO round 1
-----------

::

   ECO: slack before repair
   worst slack max -3.558
   worst slack min -0.429
   ECO: 12 SRAM input buffers
   ECO: 76 clocks delayed, 13 left on port registers or SRAMs, 4 left at the tree limits
   ECO: failing u_manager.state[22]_reg/Q to u_manager.u_blockage.diagonal[5]_reg/D, slack -0.123 ns, 10 logic levels, 27 cells
   ECO: 46 nets of a non-default rule routed again
   ECO: 677 nets to route again
   detail_route_antennas: clean after 2 rounds of repair
   antenna_strict: clean after 2 rounds

The detailed route of the changed nets and of the 46 wide nets ended with
no violation and no connectivity error.

Sign-off of the first round's layout
------------------------------------

Beside the run, the sign-off command judged the first round's layout
(``signoff run signoff/ammer_xbar.toml -D final=eco -j 6 --out
build/signoff/full_eco``, not recorded), while the second round ran::

   FAIL  electrical   15 of 28 items passed, 525 s
        fail slew/func3g/slow_1p08V_125C: 10 pins over; worst g_port[6].u_port.rx_dword_q[14]_reg/SCD 2.846 ns (at most 2.507), ANTENNA_798/A 2.846 ns (at most 2.507)
        fail capacitance/func3g/slow_1p08V_125C: 4 pins over; worst g_port[8].u_port.rx_dword_q[14]_reg/Q 445.6 fF (at most 300), _59001_/Y 356.1 fF (at most 300)
   FAIL  slack        56 of 63 items passed, 533 s
        fail setup/func3g/slow_1p08V_125C: -0.50125 ns (at least 0), u_route.request_pick_n[11]_reg/Q to u_route.e_set_q[0]_reg/D; 11 of 34806 endpoints miss, by 1.203 ns in all
        fail hold/func3g/fast_1p32V_m40C: -0.095294 ns (at least 0), u_route.g_way[0].u_way.tag[20]_reg/Q to u_route.g_way[5].u_way.tag_q[20]_reg/D; 4 of 34783 endpoints miss, by 0.1113 ns in all
        fail removal/shift/fast_1p32V_m40C: -0.11514 ns (at least 0), link_rst_n to u_link_reset.stage1_q_reg/RESET_B; 2 of 14049 endpoints miss, by 0.23 ns in all
        fail output_hold/shift/fast_1p32V_m40C: -0.033451 ns (at least 0), u_apb.apb_rdata[13]_reg/Q to apb_rdata[13]; 25 of 566 endpoints miss, by 0.284 ns in all
   PASS  drc          3 of 3 items passed, 1098 s
   PASS  lvs          10 of 10 items passed, 1632 s
   PASS  clocks       27 of 27 items passed, 1674 s
   SIGNOFF FAIL ammer_xbar (not signed off): 26 passed; failed: slack, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults
   figures: ... cell_area_um2=1.783e+06 wire_length_um=1.0391e+07 power_mw=95.313 period_ns=7.042 setup_slack_ns=-0.50125 hold_slack_ns=-0.11514 ...

The slew and load misses are the detoured nets above that the first
round's upsizing left. Setup and func3g hold are what the second round
repairs on the new extraction. The removal of ``link_rst_n`` at its first
synchronizer stage and the output hold of ``apb_rdata`` are shift-mode
checks at the typical and fast corners, which the ECO does not time: it
runs in func3g and mends only ``apb_ready`` in shift. The record check
fails because every figure of this layout differs from the recorded ones
of ``signoff_8`` (for example power 95.3 mW against 108.25 mW and cell area
1,783,000 against 1,935,700 um2).

ECO round 2
-----------

The second round read the first round's layout with its new extraction at
the figures that sign-off gave it (setup -0.501 ns, hold -0.095 ns), which
shows that the ECO's extraction and sign-off's now agree on this layout::

   ECO: slack before repair
   worst slack max -0.501
   worst slack min -0.095
   ECO: tree fab_a before useful skew, 7522 registers, 1.893 to 3.119 ns, mean 2.125, skew 1.226
   ECO: 5 clocks delayed, 42 left on port registers or SRAMs, 16 left at the tree limits
   ECO: slack after setup repair, changed nets estimated from placement
   worst slack max 0.104
   ECO: g_port[8].u_port.rx_dword_q[14]_reg sg13g2_sdfrbpq_1 over the slew or load limit, left
   ECO: _59001_ sg13g2_nor2_2 over the slew or load limit, left
   ECO: u_route.g_way[4].u_way.entry_q[42]_reg sg13g2_sdfrbpq_1 over the slew or load limit, left
   ECO: _60152_ sg13g2_and2_1 over the slew or load limit, left
   ECO: 0 drivers upsized
   ECO: 46 nets of a non-default rule routed again
   ECO: 384 nets to route again

The drivers over the slew or load limit are registers and gates, which the
ECO's upsizing step leaves (it upsizes buffers only), so the electrical
misses of the first round stay. A buffer after each such driver, at the
driver, would take the long wire off it; that is the next change to the
ECO.

Sign-off of the final layout
----------------------------

``make`` then ran ``scripts/run_signoff.sh`` on the second round's layout
(``signoff run signoff/ammer_xbar.toml -D final=eco2 -j 8 --record``)::

   FAIL  electrical   15 of 28 items passed, 655 s
        fail slew/func3g/slow_1p08V_125C: 8 pins over; worst g_port[6].u_port.rx_dword_q[14]_reg/SCD 2.862 ns (at most 2.507), ANTENNA_798/A 2.862 ns (at most 2.507)
        fail capacitance/func3g/slow_1p08V_125C: 4 pins over; worst g_port[8].u_port.rx_dword_q[14]_reg/Q 448.3 fF (at most 300), _59001_/Y 355.7 fF (at most 300)
   FAIL  slack        51 of 63 items passed, 662 s
        fail setup/func3g/slow_1p08V_125C: -0.14202 ns (at least 0), u_manager.forward_awt[20]_reg/Q to _93483__leaf5/GATE; 12 of 34806 endpoints miss, by 0.5018 ns in all
        fail removal/func3g/fast_1p32V_m40C: -0.08286 ns (at least 0), u_fab_reset.stage2_q_reg/Q to u_route.g_way[5].u_way.entry_q[35]_reg/RESET_B; 8 of 14047 endpoints miss, by 0.5322 ns in all
        fail hold/func3g/fast_1p32V_m40C: -0.17028 ns (at least 0), u_manager.u_blockage.ppt_count[39]_reg/Q to u_manager.u_blockage.expired[7]_reg/SCD; 86 of 34783 endpoints miss, by 5.19 ns in all
        fail removal/shift/fast_1p32V_m40C: -0.10951 ns (at least 0), link_rst_n to u_link_reset.stage1_q_reg/RESET_B; 7 of 14049 endpoints miss, by 0.2543 ns in all
        fail output_hold/shift/fast_1p32V_m40C: -0.030017 ns (at least 0), u_apb.apb_rdata[13]_reg/Q to apb_rdata[13]; 22 of 566 endpoints miss, by 0.2039 ns in all
   PASS  drc          3 of 3 items passed, 1298 s
   PASS  lvs          10 of 10 items passed, 1308 s
   PASS  ir           2 of 2 items passed, 1692 s
   FAIL  clocks       21 of 27 items passed, 1892 s
        fail port_skew/func3g/slow_1p08V_125C/fab_a: 0.67374 ns (at most 0.5), u_route.g_way[1].u_way.entry_q[32]_reg/CLK at 2.801, mean 2.127; 1 of 16 port registers over
   figures: bench_ingress_mb_per_s=3600.1 bench_egress_mb_per_s=3600.1 synth_cells=65296 die_area_um2=4.2994e+06 core_area_um2=4.1208e+06 cell_area_um2=1.7852e+06 wire_length_um=1.04e+07 power_mw=95.356 period_ns=7.042 setup_slack_ns=-0.14202 hold_slack_ns=-0.1703 timed_endpoints=1.6232e+05 exceptions=9 excepted_endpoints=14004 max_delays_ns=54.46
   SIGNOFF FAIL ammer_xbar (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The second round took setup from -0.501 to -0.142 ns but left hold worse
than it found it: 86 endpoints at the fast corner miss by up to 0.170 ns,
the worst a scan input in ``u_manager.u_blockage``, where both rounds
placed useful-skew delay cells, while the ECO's estimate before routing
read hold +0.100 ns. Which of the round's edits moved these paths was not
traced. The removal of the way entry
registers from the fabric reset (-0.083 ns) and the port skew of
``u_route.g_way[1].u_way.entry_q[32]`` (0.674 ns against sign-off's
0.5 ns) come from the leaf clock wires detoured through the SRAM pin
channel. The sign-off command's own clock checks passed on the first
round's layout and fail on this one.

The project's scripts
---------------------

::

   run_signoff: scan-shift passed in 357 s
   run_signoff: fourstate passed in 9 s
   run_signoff: clock-trees FAILED in 158 s
   run_signoff: rate-switch passed in 26 s
   run_signoff: placed-timing passed in 41 s
   run_signoff: floorplan passed in 4 s
   check_antenna_strict: 31 rules, 0 markers
   run_signoff: antenna-strict passed in 0 s
   run_signoff: 6 passed, 2 failed

``scripts/clock_tree_figures.py`` with sign-off's extraction (ns)::

   func3g   slow   fabric   1.909   3.414   2.129   1.505     0.672
   func3g   slow   link     2.147   2.475   2.302   0.327     0.173
   func3g   slow   SRAM clock at most +0.218 ns against its read registers
   FAIL: func3g slow: fabric insertion 3.414 ns above 2.7 ns
   FAIL: func3g slow: fabric skew 1.505 ns above 0.6 ns
   FAIL: func3g slow: port register u_route.g_way[1].u_way.entry_q[32]_reg lies +0.672 ns from the fab_a mean, beyond 0.3 ns
   FAIL: func3g slow: clock of u_route.g_way[3].u_way.u_sram.u_macro 0.218 ns later than its first read register
   figures: 18 misses

The link tree meets 2.7 and 0.6 ns. The fabric tree misses at the way
entry registers and SRAM clocks of ``u_route`` beside the SRAM pin
channel; on the first round's layout the same script read 3.119 and
1.227 ns. The strict antenna deck finds no marker on this GDS, where
``signoff_8`` had 62. ``make`` stopped after ``make signoff`` failed, so
the hand-off views were not written from this layout, and the kit's extra
DRC rule sets did not run on it.

Against signoff_8
-----------------

======================================= ====================== ======================
Figure                                  ``signoff_8``          ``signoff_10``
======================================= ====================== ======================
Sign-off                                SIGNOFF PASS           SIGNOFF FAIL (slack,
                                                               clocks, electrical)
Setup, worst of modes and corners       +0.107 ns              -0.142 ns
Hold, worst of modes and corners        +0.068 ns              -0.170 ns
Power on the workload                   108.25 mW              95.36 mW
Cell area                               1,935,700 um2          1,785,190 um2
Fabric tree, func3g slow                3.127 ns, skew 0.745   3.414 ns, skew 1.505
Link tree, func3g slow                  2.660 ns               2.475 ns, skew 0.327
Port register off its tree's mean       +0.527 ns              +0.672 ns
Strict antenna deck                     62 markers             0 markers
Die area                                4,299,399 um2          4,299,399 um2
Project scripts passing                 6 of 8                 6 of 8
======================================= ====================== ======================

Layout
------

.. figure:: signoff_10.png
   :width: 600

   The final layout of this run, drawn by ``flow/floorplan_image.py``
   (``make floorplan-image``) from its database, cells coloured by unit.
   The route lookup's cells fill the pin channel between the two upper
   rows of SRAMs and the band below them; the manager, which reads the
   lookup's results, lies south and east of it.

``runs/signoff.csv`` holds this run's figures, written by ``RECORD=1``.
