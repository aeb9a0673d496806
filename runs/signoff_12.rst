Fourth closing run
==================

``make`` on commit 67967dd in the checkout and build folder of the third
closing run (``runs/signoff_11.rst``): synthesis to placement were kept,
since none of their inputs changed, and the run started at the tree stage,
whose script had changed (commit 6f853eb, region shares rounded up). The
ECO is that of commit 67967dd (a tree buffer left without loads by the
SRAM clock step is removed). The flow ran at twelve threads, the ECO at
eight. All of ``make`` ran to its end: both ECO rounds, the whole sign-off
run on the second round's layout and the project's scripts.

Stages
------

======================== ========= ===========================================
Stage                    Time      Result
======================== ========= ===========================================
Clock tree               7:54      324 hold buffers; fanout of every tree net
                                   at most 8 (sign-off's fanout item passes)
Global route             45:36     0 overflow, setup -0.523 ns, TNS -17.9 ns
                                   with the global route's parasitics
Detailed route           39:05     0 violations, clean after 3 antenna rounds
                                   (121, 9, then 2 nets)
ECO round 1              about 53  forecast setup +0.113 ns, hold -0.212 ns
                         min
ECO round 2              about 36  forecast setup +0.104 ns, hold -0.214 ns
                         min
Sign-off, final layout   1,334 s   SIGNOFF FAIL (slack, electrical)
Project scripts          about 30  5 of 8 pass
                         min
======================== ========= ===========================================

Beside the first ECO round the sign-off command also judged the routed
design before the ECO (``-D final=base -j 6``, not recorded).

The tree stage
--------------

``scripts/clock_tree_figures.py --insertion 2.25 --skew 0.35`` on the
stage's database, placement estimate (ns)::

   func3g   fast   fabric   0.830   0.960   0.893   0.129     0.064
   func3g   slow   fabric   1.990   2.340   2.155   0.351     0.158
   func3g   slow   link     1.913   2.197   2.053   0.284     0.144
   func3g   slow   SRAM clock at most -0.009 ns against its read registers
   figures: 4 misses

The fabric tree reads 2.340 and 0.351 ns against the stage's bars of 2.25
and 0.35 ns (2.380 and 0.453 ns in ``signoff_11``); every SRAM clock is
ahead of its read registers. With the global route's wires
(``--global-route``)::

   func3g   fast   fabric   1.030   1.254   1.127   0.224     0.126
   func3g   slow   fabric   2.245   2.664   2.431   0.419     0.233
   func3g   slow   link     2.120   2.435   2.264   0.315     0.171
   figures: 2 misses (SRAM clock of way 5 0.003 ns late at the fast corner)

Sign-off of the routed design before the ECO
--------------------------------------------

::

   FAIL  electrical   18 of 28 items passed, 495 s
        fail slew/func3g/slow_1p08V_125C: 7 pins over; worst fanout45362/A 2.584 ns (at most 2.507), u_route.g_way[4].u_way.u_read_gate.u_cell_leaf5/SCE 2.543 ns (at most 2.507)
        fail capacitance/func3g/slow_1p08V_125C: 1 pins over; worst u_route.g_way[5].u_way.u_sram.u_macro/A_DOUT[55] 72.49 fF (at most 64)
        fail port_buffers: 1 ports meet logic with no buffer or pad between: tck
   FAIL  slack        62 of 63 items passed, 502 s
        fail setup/func3g/slow_1p08V_125C: -0.31155 ns (at least 0), u_manager.u_scan.a_address[32]_reg/Q to _84904__leaf37/GATE; 66 of 34903 endpoints miss, by 8.152 ns in all
   SIGNOFF FAIL: slack, electrical, record

Hold passes in every mode and corner (+0.030 ns), against -0.283 ns in
``signoff_11``, and no tree net drives more than eight loads. DRC, LVS,
IR drop, routing, clocks, crossings and the rest pass. ``tck`` meets
logic without a buffer on this database; the ECO's delay cells at the
ports put one there, and the item passes on the final layout.

The ECO rounds
--------------

::

   ECO: slack before repair
   worst slack max -0.312
   worst slack min 0.058
   ECO: clock_fabric_level_4_0_3_6 drove only u_route.g_way[0].u_way.u_sram.u_macro/A_CLK and is removed
   ECO: clock_fabric_level_4_2_3_5 drove only u_route.g_way[1].u_way.u_sram.u_macro/A_CLK and is removed
   ECO: 10 SRAM input buffers
   ECO: u_route.g_way[5].u_way.u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist over the slew or load limit, buffered with sg13g2_buf_16
   ECO: 1 drivers upsized, 64 outputs buffered
   ECO: forecast, changed nets from the global route
   worst slack max 0.113
   worst slack min -0.212

The SRAM clock step removed the two leaf buffers of commit 67967dd and
the round routed. The repair of drivers over their load limit, written for
registers and gates, took way 5's SRAM, whose ``A_DOUT[55]`` was 72 fF
against its pin limit of 64 fF, as a driver: it buffered all 64 outputs,
with buffers placed at the macro's origin. The second round started at
setup -2.168 ns and buffered the 64 outputs again. The forecast's hold of
-0.212 and -0.214 ns lies on the APB synchronizer input of
``runs/signoff_11.rst`` (tck at the slow corner); sign-off reads hold met.

Sign-off of the final layout
----------------------------

::

   FAIL  electrical   15 of 28 items passed, 436 s
        fail slew/func3g/slow_1p08V_125C: 24 pins over; worst u_route.g_way[5].u_way.u_sram.u_macro/A_DOUT[21] 1.445 ns (at most 1), u_route.g_way[5].u_way.u_sram.u_macro/A_DOUT[26] 1.408 ns (at most 1)
        fail capacitance/func3g/slow_1p08V_125C: 57 pins over; worst u_route.g_way[5].u_way.u_sram.u_macro/A_DOUT[20] 623.6 fF (at most 64), u_route.g_way[5].u_way.u_sram.u_macro/A_DOUT[21] 620.6 fF (at most 64)
   FAIL  slack        62 of 63 items passed, 440 s
        fail setup/func3g/slow_1p08V_125C: -1.9768 ns (at least 0), u_route.g_way[5].u_way.u_sram.u_macro/A_DOUT[47] to u_route.g_way[5].u_way.entry_q[47]_reg/D; 30 of 34903 endpoints miss, by 25.41 ns in all
   PASS  lvs          10 of 10 items passed, 928 s
   PASS  drc          3 of 3 items passed, 978 s
   PASS  ir           2 of 2 items passed, 1116 s
   PASS  routing      6 of 6 items passed, 1130 s
   PASS  clocks       27 of 27 items passed, 1324 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=1.8174e+06 wire_length_um=1.134e+07 power_mw=99.359 period_ns=7.042 setup_slack_ns=-1.9768 hold_slack_ns=0.03702 ...
   SIGNOFF FAIL ammer_xbar (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every miss is on way 5's SRAM data outputs, whose wires the ECO's buffers
at the macro's corner lengthened (620 fF against 72 fF before the ECO);
every other endpoint and pin meets its limit, hold included (+0.037 ns).
Design, bench, equivalence, gate simulation, coverage, mutants,
crossings, power (99.36 mW), parasitics, corners, DRC, LVS, IR drop,
routing, antenna, macros, grid, exceptions and the command's clock checks
pass. The figures that the run wrote into its checkout's
``runs/signoff.csv`` are not committed: that file keeps those of
``signoff_8``, the last SIGNOFF PASS.

The project's scripts
---------------------

::

   run_signoff: failed signoff
   run_signoff: failed clock-trees
   run_signoff: failed placed-timing
   run_signoff: 5 passed, 3 failed

Scan shift (16 chains intact), four-state, rate switch, floorplan and the
strict antenna deck (31 rules, 0 markers on the final GDS) pass. The
placed-timing check reads fab_a -0.501 ns in func3g on this placement,
against its goal of -0.35 ns; the placement is that of the repaired RTL
(synthesis of a1b43fd), which no earlier run judged with this check
(``runs/place_6.rst`` read -0.007 ns on the earlier RTL). The clock tree
figures of the final layout, with sign-off's extraction (ns)::

   func3g   slow   fabric   2.146   2.659   2.343   0.513     0.228
   func3g   slow   link     1.996   2.295   2.168   0.299    -0.172
   func3g   slow   SRAM clock at most +0.065 ns against its read registers
   func3g   fast   fabric   1.030   1.332   1.131   0.301     0.183
   func3g   fast   SRAM clock at most +0.118 ns against its read registers
   FAIL: func3g fast: clock of u_route.g_way[3].u_way.u_sram.u_macro 0.118 ns later than its first read register
   FAIL: func3g slow: clock of u_route.g_way[3].u_way.u_sram.u_macro 0.065 ns later than its first read register
   figures: 6 misses

Both routed trees meet the specification's 2.7 ns of insertion and 0.6 ns
of skew, and every port register lies within 0.3 ns of its tree's mean
(+0.228 ns), for the first time on a final layout (``signoff_10``: fabric
3.414 and 1.505 ns, port +0.672 ns). The six misses are the SRAM clocks of
ways 1 and 3, 0.053 to 0.118 ns after their first read registers.

The layout
----------

.. figure:: signoff_12.png
   :width: 600

   The final layout (second ECO round) with cells coloured by unit,
   written by ``make floorplan-image FINAL=eco2``.

The mend
--------

The ECO now gives an SRAM output over its limit a buffer of its own
beside the pin, in the pin channel, and touches no other output of the
macro. The ECO's steps up to its SRAM buffers and then its repair of
overloaded drivers, run on this run's routed design with the mend (three
steps of the round left out, not recorded), gave::

   ECO: SRAM output u_route.g_way[5].u_way.u_sram.u_macro/A_DOUT[55] over the slew or load limit, buffered with sg13g2_buf_8 beside the pin
   ECO: fanout45363 sg13g2_buf_1 over the slew or load limit, now sg13g2_buf_8
   ECO: 1 drivers upsized, 2 outputs buffered

one buffer for way 5's overloaded output, at (1588.5, 1330.9) um, in the
channel below the macro. The ECO rounds, the sign-off and the scripts were
not run again with the mend: at about 2 hours 10 minutes from the routed
design they did not fit in the session.
