Sixth closing run: the layout of the RTL of commit e945edc
==========================================================

``RECORD=1 make`` on commit e945edc in a new checkout with an empty build
folder, so that every stage ran from synthesis on. The flow ran at twelve
threads, the ECO at eight. The RTL differs from that of ``signoff_13`` in
the pacing of the port units (``runs/function_11.rst``): twelve registers
more and a simpler pace level in the manager.

The first session stopped the run in the diode stage of its first ECO
round, about 5 hours 35 minutes after its start. The build folder was
kept, and in the next session ``RECORD=1 make`` in the same checkout
started the ECO again from its first round (synthesis to the routed design
were not run again, their inputs unchanged). Sign-off judged the routed
design and each round's layout as it came, and its findings changed the
ECO three times between rounds:

* commit a8213cc, before round 2: delay cells at ``apb_rst_n`` and
  ``fab_rst_n``;
* commit 02c010c, before round 3: the best-key enable brought to its clock
  gates, a buffer behind ``tck``, moved cells legalized;
* commits 7ee0969 and 6bc0ed4, before round 4: nets over fanout 8 split,
  the longest delay cell at the APB outputs.

Rounds 3 and 4 ran as extra rounds (``make flow-eco-round``, with the
target of the commit named) from the layout before them. A new build's
two rounds run every step of the present ``flow/eco.tcl`` and would not
give this layout to the cell.

Stages
------

======================== ========= ===========================================
Stage                    Time      Result
======================== ========= ===========================================
Synthesis                about 2   60,939 cells, 14,173 registers (no
                         min       synthesis buffers)
Placement                about 25  fab_a -0.483 ns in func3g (6 endpoints,
                         min       TNS -1.33 ns), fab_b +4.124 ns in func1g5
Clock tree               24:38     793 hold buffers
Global route             1:30:19   0 overflow; 5,975 hold buffers; setup
                                   -1.407 ns, TNS -87.6 ns with the global
                                   route's parasitics
Detailed route           1:41:53   0 violations after 12 passes (46,958
                                   after the first), clean after 3 antenna
                                   rounds (112, 6, then 1 net)
ECO round 1              1:37      setup -1.071 ns and hold +0.091 ns on the
                                   routed design with its extraction;
                                   forecast +0.056 ns; sign-off read
                                   -0.525 ns (72 endpoints)
ECO round 2 (a8213cc)    1:10      forecast -0.404 ns, 32 failing
                                   endpoints; not judged by sign-off
ECO round 3 (02c010c)    0:58      best-key enable moved; forecast
                                   +0.068 ns; sign-off read -0.194 ns
                                   (43 endpoints)
ECO round 4 (6bc0ed4)    0:51      0 failing endpoints in its placement
                                   estimate (+0.071 ns); forecast +0.067 ns
======================== ========= ===========================================

Placed timing
-------------

``make -f flow/flow.mk check-placed-timing`` on the placement (slow
corner)::

   clock fab_a wns -0.483 tns -1.33 failing 6
   clock fab_b wns 4.124 tns 0.00 failing 0
   clock link_a wns 1.982 tns 0.00 failing 0
   path credit_full_to_egress slack 1.020
   path crossbar_data_to_egress slack 1.420
   path sram_read slack 0.188

This misses the goal of -0.35 ns in func3g. The worst path, from
``u_manager.data_seen[7]`` to ``g_port[3].u_port.ingress_flush``, ends in
a ``sg13g2_nand3_1`` that drives 0.143 pF at 1.93 ns of slew, a load that
the repair of the tree stage takes over (266 slew and 47 capacitance
misses repaired there). The same inputs gave -0.147 and -0.419 ns in the
two starts of ``signoff_13``, so the figure moves with the placement more
than with the change of RTL.

The tree stage
--------------

``make -f flow/flow.mk check-clocks`` on the stage's database, placement
estimate (ns)::

   mode     corner tree       min     max    mean    skew  port off
   func3g   fast   fabric   0.848   0.980   0.897   0.132     0.067
   func3g   fast   link     0.704   0.840   0.767   0.136     0.072
   func3g   fast   SRAM clock at most -0.046 ns against its read registers
   func3g   slow   fabric   2.012   2.394   2.159   0.382     0.199
   func3g   slow   link     1.707   2.060   1.877   0.353     0.183
   func3g   slow   SRAM clock at most -0.094 ns against its read registers
   figures: 6 misses

The six misses are the stage's own bars of 2.25 and 0.35 ns, which lie
below the specification's 2.7 and 0.6 ns to leave room for the routed
wires: fabric insertion 2.394 ns (2.375 ns in func1g5) and skew
0.382 ns, link skew 0.353 ns, in both functional modes. Every SRAM clock
is ahead of its read registers.

Global route
------------

The hold repair ahead of the route, with placement parasitics and a
margin of 0.12 ns, found 2,209 endpoints (worst -0.53 ns, TNS -219 ns,
among them ``u_manager.u_scan.a_address[61]``) and put in 5,975 buffers
(+4.2% area), against 1,307 endpoints and 1,702 buffers in ``signoff_13``.
The tree of this run is 0.08 ns longer in the fabric domain. No edge
overflows; Metal2 and Metal3 are used to 63% and 68%. The slew repair
after the route took 1,971 s for 349 buffers. The worst paths end at the
enables of one clock gate's leaf copies (``_84838__leaf*``), as in
``signoff_13``, and the setup repair left -1.262 ns (TNS -134 ns) before
the final route; the stage ended at -1.407 ns, TNS -87.6 ns.

Project scripts run beside the flow
-----------------------------------

The project's checks that do not read the final layout were run by hand
in the run's checkout::

   floorplan passed             (core 2314.6 x 1780.4 um, aspect 1.300,
                                 utilization 47.5%, 1,157 pins on their
                                 edges, 16 chains: 8 fabric of 949 or 950,
                                 7 link of 920 or 921, 1 APB of 109)
   placed-timing failed         fab_a -0.483 ns (goal -0.35 ns), fab_b +4.124 ns
   clocks at the tree stage     6 misses of the stage's bars

The four-state, rate switch, model and Murphi checks were run on the RTL in
the main checkout (``runs/function_11.rst``).

The first ECO round
-------------------

The round read the routed design with its own extraction at each corner
(``flow/eco.tcl``)::

   ECO: slack before repair
   worst slack max -1.071
   worst slack min 0.091
   tns max -40.476
   ECO: 35 delay cells at ports timed against the mean tck arrival
   ECO: 16 buffers in chains in the routed design
   ECO: 8 SRAM input buffers
   ECO: slack after setup repair, changed nets estimated from placement
   worst slack max -1.513
   ECO: _84296_/Y slew 1.407 ns, buffered, endpoint -1.504 to -0.552 ns
   ECO: tree fab_a before useful skew, 7594 registers, 2.134 to 2.582 ns, mean 2.282, skew 0.447
   ECO: tree link_a before useful skew, 6442 registers, 1.720 to 2.064 ns, mean 1.887, skew 0.344
   ECO: 0 clocks delayed, 0 left on port registers or SRAMs, 33 left at the tree limits
   ECO: slack after useful skew
   worst slack max -0.550
   ECO: failing u_manager.u_scan.a_address[19]_reg/Q to _84838__leaf16/GATE, slack -0.501 ns, 13 logic levels, 24 cells
   ECO: 381 nets to route again
   ECO: forecast, changed nets from the global route
   worst slack max 0.056
   worst slack min -0.099
   tns max 0.000
   ECO: 0 setup endpoints failing in the forecast

As in ``signoff_13``, the worst paths run from the manager's scan
registers (``u_manager.u_scan.a_address``, ``best_address``) through 13
logic levels to the enables of one clock gate's leaf copies
(``_84838__leaf*``). A slow driver on them (``_84296_``, 1.41 ns of slew)
was buffered, which took the endpoint from -1.504 to -0.552 ns. Useful
skew could delay none of the leaf gates, because the routed fabric tree
already reaches 2.582 ns and the ECO keeps every register within 2.55 ns
of insertion and 0.45 ns of its tree's earliest, which leave room below
the specification's 2.7 and 0.6 ns. The estimate with placement wires
read -0.550 ns; the forecast with the changed nets globally routed reads
+0.056 ns and 0 failing endpoints, which the detailed route of those nets
and sign-off's extraction must confirm. The fabric tree of this run is
0.39 ns longer at its latest register than the 2.192 ns that the same
round read in ``signoff_13``.

The round's detailed route of the changed nets reached 0 violations in
its seventh pass. Its diode stage (``flow/antenna_strict.tcl``) found 31 of
230,594 gates within 2% of the antenna limit; the first session stopped
the run while it routed 30 nets again. Started again from its beginning
in the next session, the round printed the same figures as above, routed
those 30 nets and was clean after one diode round (1 hour 37 minutes in
all)::

   antenna_strict: 230594 gates checked, 31 within 2.0% of the limit
   antenna_strict: round 1
   antenna_strict: 30 nets to route again
   antenna_strict: 230594 gates checked, 0 within 2.0% of the limit
   antenna_strict: clean after 1 rounds

Sign-off of the routed design before the ECO
--------------------------------------------

``signoff run signoff/ammer_xbar.toml -D final=base -j 6`` beside the
first round, excerpt::

   FAIL  electrical   18 of 28 items passed, 984 s
        fail slew/func3g/slow_1p08V_125C: 1 pins over; worst u_route.g_way[5].u_way.u_sram.u_macro/A_BIST_DIN[62] 1.133 ns (at most 0.5952)
        fail port_buffers: 1 ports meet logic with no buffer or pad between: tck
   FAIL  slack        60 of 63 items passed, 996 s
        fail setup/func3g/slow_1p08V_125C: -1.0714 ns (at least 0), u_manager.u_scan.a_address[45]_reg/Q to _84838__leaf15/GATE; 99 of 34860 endpoints miss, by 40.47 ns in all
        fail removal/shift/fast_1p32V_m40C: -0.034933 ns (at least 0), apb_rst_n to u_all_fab_reset.stage1_q_reg/RESET_B; 4 of 13989 endpoints miss, by 0.1214 ns in all
        fail output_hold/shift/fast_1p32V_m40C: -0.017595 ns (at least 0), u_apb.apb_rdata[11]_reg/Q to apb_rdata[11]; 4 of 566 endpoints miss, by 0.03571 ns in all
   SIGNOFF FAIL ammer_xbar (not signed off): 26 passed; failed: slack, electrical, record

The slew miss (the same pin in every mode and corner) is one the ECO's
SRAM input step buffers, and the APB output hold one its delay cells
mend. The removal misses in shift at the fast corner, from ``apb_rst_n``
to ``u_all_fab_reset`` (-0.035 ns) and from ``fab_rst_n`` to
``u_fab_reset`` (-0.026 ns), were not in the ECO, which times func3g only;
commit a8213cc gave both ports the delay cell that ``link_rst_n`` has.
DRC, LVS, IR drop, routing, clocks, power, equivalence, gate-level
simulation and the rest pass. The record check compares against
``runs/signoff.csv`` from an earlier layout and fails on cell count, area,
power and slack.

Sign-off of the first round's layout
------------------------------------

``signoff run ... -D final=eco -j 5`` beside the second round, excerpt::

   FAIL  electrical   27 of 28 items passed, 893 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: tck
   FAIL  slack        62 of 63 items passed, 908 s
        fail setup/func3g/slow_1p08V_125C: -0.52478 ns (at least 0), u_manager.u_scan.a_address[7]_reg/Q to _84838__leaf17/GATE; 72 of 34860 endpoints miss, by 17.57 ns in all
   figures: ... power_mw=97.875 period_ns=7.042 setup_slack_ns=-0.52478 hold_slack_ns=0.019276 ...
   SIGNOFF FAIL ammer_xbar (not signed off): 26 passed; failed: slack, electrical, record

Hold and removal pass in every mode and corner (+0.019 ns). Every setup
miss ends at the enable of a copy of the clock gate ``_84838_``, which
clocks the scan unit's best key (``best_address``, ``best_top``) and the
manager's ``best_phy``. The worst path (slow corner): the launching
register is clocked at 2.493 ns and the gate copy at 1.862 ns; the key
comparison runs from 2.886 to 7.613 ns; the enable reaches the copy at
9.128 ns through six buffers. The comparison is computed on the west side
beside the key registers, but the gates that join it with ``a_valid``,
``a_step`` and the job flags (``_84291_`` to ``_84296_``) were placed
beside those flag registers at (1499, 1228) um, 1,569 um from the median
of the 40 gate copies, 36 of which lie between x 35 and 805 um. The
result crossed the die to the join and the enable crossed back.

The round's forecast had read +0.056 ns. In the forecast, the clock nets
that the round routes again from a global route of their own carry only
their pins' capacitance (``clock_fabric_level`` 0.081 pF, against
0.698 pF in sign-off's extraction), so it read the clock tree short; the
estimate with placement wires, -0.550 ns, was the true one. This weakness
of the forecast is not mended: sign-off judges each round's result.

The second round
----------------

The second round (``eco.tcl`` of commit a8213cc, skew first) put delay
cells at ``apb_rst_n`` and ``fab_rst_n``, delayed 26 clocks, and its
setup repair left -0.659 ns in its placement estimate; the forecast read
-0.404 ns with 32 failing endpoints. It took 1 hour 10 minutes. Sign-off
did not judge this layout. The next round read it at -0.511 ns with its
own extraction, the fabric tree from 2.006 to 2.680 ns (skew 0.674 ns),
and new misses on the egress data registers of ports 4, 8 and 9
(-0.395 ns), which port registers' useful skew may not touch.

The third round
---------------

``make flow-eco3 -o .../eco2/6_final.gds`` of commit 02c010c (the same
round as ``make flow-eco-round ECO_FROM=eco2 ECO_TO=eco3`` now), skew
first::

   ECO: slack before repair
   worst slack max -0.511
   ECO: tck buffered
   ECO: best-key enable from _84296_, 40 clock gates (30 at best_address), 26 tree buffers, 0 other loads, 1569 um from the gates' median
   ECO: best-key enable: 4 cells moved 1569 um to (241.7, 920.4), 5 input buffers, 6 group buffers, 2 far buffers, 1 diodes removed
   ECO: slack with the best-key enable moved
   worst slack max -0.395
   tns max -4.046
   ECO: slack after setup repair, changed nets estimated from placement
   worst slack max -0.118
   ECO: 17 setup endpoints failing after repair, changed nets estimated from placement
   ECO: 880 nets to route again
   ECO: forecast, changed nets from the global route
   worst slack max 0.068

A probe of the same step alone on the first round's layout (the script up
to the step, no layout written) had read -0.525 to -0.322 ns, with the west
copies at +0.54 ns and more. The round's detailed route was clean after
three passes and its diode stage after none (58 minutes in all).

Sign-off of the third round's layout
------------------------------------

``FINAL=eco3 JOBS=11 RECORD=1 bash scripts/run_signoff.sh``, beside the
fourth round, excerpt::

   FAIL  electrical   19 of 28 items passed, 806 s
        fail fanout/func3g/slow_1p08V_125C: 2 pins over; worst eco_take_g3_53852/X 14 (at most 8), eco_take_g5_53854/X 11 (at most 8)
   FAIL  slack        61 of 63 items passed, 938 s
        fail setup/func3g/slow_1p08V_125C: -0.19433 ns (at least 0), g_port[11].u_port.u_egress.g_wr_active.active_q_reg/Q to g_port[3].u_port.u_egress.g_word[1].g_gated.u_gate.u_cell_leaf9/GATE; 43 of 34860 endpoints miss, by 3.958 ns in all
        fail output_hold/shift/fast_1p32V_m40C: -0.035958 ns (at least 0), u_apb.apb_rdata[11]_reg/Q to apb_rdata[11]; 6 of 566 endpoints miss, by 0.09545 ns in all
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=1.866e+06 wire_length_um=1.0706e+07 power_mw=98.166 period_ns=7.042 setup_slack_ns=-0.19433 hold_slack_ns=-0.035958 ...
   SIGNOFF FAIL ammer_xbar (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The fanout misses are the new step's own: two tile buffers drive 14 and
11 gate enables against the limit of 8. The best-key copies no longer
fail; the worst setup path now runs from port 11's egress
``active_q`` to the clock gate copies of port 3's egress words
(11 logic levels). The APB outputs miss hold in shift behind the shortest
delay cell, by up to 0.036 ns. ``port_buffers`` passes with the buffer
behind ``tck``. Every other check passes: design, bench, equivalence,
gate-level simulation, coverage, mutants, crossings, power (98.17 mW),
parasitics, corners, DRC, LVS, IR drop, routing, antenna, macros, grid,
exceptions and the command's clock checks. The figures that the run wrote
into its checkout's ``runs/signoff.csv`` are not committed.

The project's scripts on the third round's layout, in the same run::

   run_signoff: scan-shift passed in 427 s      (16 chains intact, 14,145 of
                                                 14,173 scan flops measured)
   run_signoff: fourstate passed in 14 s
   run_signoff: clock-trees passed in 212 s     (clock tree targets met)
   run_signoff: rate-switch passed
   run_signoff: placed-timing failed            (fab_a -0.483 ns, a row in
                                                 signoff/pending)
   run_signoff: floorplan passed in 7 s
   run_signoff: antenna-strict FAILED           (12 markers)

Routed clock tree figures with sign-off's extraction
(``scripts/clock_tree_figures.py``, ns)::

   mode     corner tree       min     max    mean    skew  port off
   func3g   fast   fabric   1.014   1.281   1.128   0.267     0.124
   func3g   fast   link     0.853   1.065   0.958   0.213     0.107
   func3g   fast   apb      0.827   0.856   0.843   0.029    -0.016
   func3g   slow   fabric   2.115   2.660   2.306   0.545     0.217
   func3g   slow   link     1.864   2.221   2.038   0.357     0.183
   func3g   slow   apb      1.931   2.000   1.967   0.069    -0.036
   func3g   slow   SRAM clock at most -0.107 ns against its read registers
   func1g5  slow   fabric   2.091   2.636   2.282   0.545     0.217
   figures: clock tree targets met

Both routed trees meet the specification's 2.7 ns of insertion, 0.6 ns of
skew and 0.3 ns of port offset, and every SRAM clock is ahead of its read
registers. (The ECO's own extraction had read the fabric tree from 2.006
to 2.680 ns at the start of this round; the script traces the registers
as sign-off clocks them.)

The strict antenna deck (``scripts/check_antenna_strict.sh``, 3,050 s)
finds one gate, two poly shapes at (1299.8, 1331.3) um, whose Metal2 ratio
is 221.6 against 200, and reports it under each of the six Ant.b rules:
the input of ``place38689`` (``sg13g2_buf_2``) on net ``net52433``, which
way 5's SRAM output drives. The ECO's diode stage had found no gate within
2% of the limit there: OpenROAD's antenna model counts the macro pin's
diffusion from the LEF as the net's protection, and the deck, which sees
the macro as a black box, counts none. The likely cause, not confirmed: the
stage does not treat a net that a macro drives as unprotected.

The fourth round
----------------

``make flow-eco-round ECO_FROM=eco3 ECO_TO=eco4`` of commit 6bc0ed4 (a
first start of commit 7ee0969 stopped with EST-0104 at its first
insertion after the delay cells had been replaced, and 6bc0ed4 takes the
estimate and extraction again there)::

   ECO: slack before repair
   worst slack max -0.195
   worst slack min 0.048
   ECO: 34 delay cells at ports timed against the mean tck arrival
   ECO: best-key enable from _84296_, 40 clock gates (30 at best_address), 9 tree buffers, 0 other loads, 4 um from the gates' median
   ECO: eco_take_g5_53854 drives 11 pins, split into 2 groups
   ECO: eco_take_g3_53852 drives 14 pins, split into 2 groups
   ECO: 4 buffers for nets over the fanout limit
   ECO: slack after repair, changed nets estimated from placement
   worst slack max 0.071
   ECO: 0 setup endpoints failing after repair, changed nets estimated from placement
   ECO: 260 nets to route again
   ECO: forecast, changed nets from the global route
   worst slack max 0.067

The APB outputs' 34 delay cells took the longest length. The detailed
route of the changed nets and the diode stage were clean (51 minutes in
all).

Sign-off of the fourth round's layout
-------------------------------------

``signoff run signoff/ammer_xbar.toml -D final=eco4 -j 10 --record``,
with the scan shift simulation, the routed tree figures and the strict
antenna deck beside it, excerpt::

   FAIL  slack        62 of 63 items passed, 978 s
        fail setup/func3g/slow_1p08V_125C: -0.074373 ns (at least 0), _84921_/Q to u_manager.u_scan.mask_first[7]_reg/D; 3 of 34860 endpoints miss, by 0.1423 ns in all
   figures: ... cell_area_um2=1.8666e+06 wire_length_um=1.0707e+07 power_mw=98.244 period_ns=7.042 setup_slack_ns=-0.074373 hold_slack_ns=0.067673 ...
   SIGNOFF FAIL ammer_xbar (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check but slack passes: electrical (28 of 28, fanout and
``port_buffers`` included), hold, removal and output hold in every mode
and corner (+0.068 ns), power (98.24 mW), IR drop, DRC, LVS, routing,
equivalence, gate-level simulation, crossings and the command's clock
checks. The three setup misses run from ``_84921_``, a scan unit
register under clock gate ``_84913_``, to ``u_manager.u_scan.mask_first``
(launch clock at 2.462 ns, capture clock at 2.223 ns). ``lock`` is not
applicable in the run's checkout, which has no copy of the locked limits
beside it. The figures that the run wrote into its checkout's
``runs/signoff.csv`` are not committed.

Beside it (slow corner figures of func3g)::

   scan_shift: 16 chains measured, shortest 109, longest 950
   PASS scan shift, 16 chains intact, every root edge from tck
   func3g   slow   fabric   2.045   2.619   2.262   0.575     0.229
   func3g   slow   link     1.860   2.211   2.032   0.351     0.179
   func3g   slow   SRAM clock at most -0.107 ns against its read registers
   figures: clock tree targets met

The strict antenna deck on this GDS had not ended when this record was
written.

The layout
----------

.. figure:: signoff_14.png
   :width: 600

   The fourth ECO round's layout, with cells coloured by unit, written by
   ``make floorplan-image FINAL=eco4``.

What was not run
----------------

A fifth ECO round for the three endpoints of the fourth round's layout,
and the hand-off views, which ``make`` writes only after a passing run of
the project's scripts. The layout of round 2 was not judged by sign-off,
and the strict antenna deck ran on the layouts of rounds 3 and 4 only.
The build folder stays outside the checkout
(``/var/cache``); where it is kept, ``make flow-eco-round ECO_FROM=eco4
ECO_TO=eco5`` in the same checkout runs the next round, and
``FINAL=eco5 bash scripts/run_signoff.sh`` judges it.
