Implementation runs
===================

Each flow and sign-off run that decided something has a record beside this
table; the records of the other checks are listed below it. Slack is at
the slow and fast corners together, in the flow's mode, and the area is the
design area with the macros. The trial global routes were run on the
detailed placement without a clock tree.

============================== ================== ======== ======== ========= ========= ======= ==========
Run                            Stage reached      WNS (ns) TNS (ns) Hold (ns) Overflow  DRC     Area (um2)
============================== ================== ======== ======== ========= ========= ======= ==========
`pdn_1 <pdn_1.rst>`_           grid, PDN-0179
`place_1 <place_1.rst>`_       global placement   -5.23    -34,968  -0.45     0.099     not run 2,010,235
`place_1 <place_1.rst>`_       trial global route                             131 edges not run
`spine_1 <spine_1.rst>`_       trial global route                             61 edges  not run
`place_2 <place_2.rst>`_       global placement   -5.68    -34,772  -0.38               not run 2,012,441
`cts_1 <cts_1.rst>`_           clock tree, repair -0.66    -57.5    +0.100              not run
`cts_2 <cts_2.rst>`_           clock tree, repair -0.60    -65.9    +0.100              not run 2,393,231
`grt_1 <grt_1.rst>`_           global route                                   2 edges   not run
`grt_2 <grt_2.rst>`_           trial global route                             100 edges not run
`grt_3 <grt_3.rst>`_           global route                                   0 edges   not run
`place_3 <place_3.rst>`_       detailed placement -1.632   -28.68                       not run
`cts_3 <cts_3.rst>`_           clock tree, repair -0.550   -57.1    +0.100              not run
`route_1 <route_1.rst>`_       detailed route (a)                                       0 (b)   
`route_2 <route_2.rst>`_       GDS                -1.721   -69.68   -0.278              0 (c)   
`eco_1 <eco_1.rst>`_           ECO, repair only   -0.195   -28.3    +0.100              not run
`signoff_1 <signoff_1.rst>`_   sign-off           -2.119   (d)      -1.956              fail   
`route_3 <route_3.rst>`_       GDS (e)            -0.068   -0.1     +0.100    0 edges   0 (c)   2,498,380
`signoff_2 <signoff_2.rst>`_   sign-off           -1.197   (f)      +0.017              0 (g)   
`grt_4 <grt_4.rst>`_           global route (h)   -0.635   -8.6     +0.100    0 edges   not run
`cts_4 <cts_4.rst>`_           clock tree, repair -0.784   -47.6    +0.100              not run
`grt_5 <grt_5.rst>`_           global route       -1.062   -63.3    -1.134(i) 0 edges   not run
`route_4 <route_4.rst>`_       GDS                -0.578   -6.2     -0.250    0 edges   0 (c)
`signoff_3 <signoff_3.rst>`_   sign-off           -0.577   -6.216   -0.250              0 (g)   
`eco_2 <eco_2.rst>`_           ECO, routed        -2.080   -15.4    -0.003(j)           0 (k)   
`eco_3 <eco_3.rst>`_           ECO, routed        -0.467   -3.159   -0.003(j)           0 (l)   
`eco_4 <eco_4.rst>`_           ECO, routed        -0.409   -1.433   +0.022              0 (l)   
`eco_5 <eco_5.rst>`_           ECO round 1        -0.019   -0.033   +0.021              0 (l)   
`signoff_4 <signoff_4.rst>`_   sign-off           -0.019   -0.033   +0.021              0 (g)   
`eco_6 <eco_6.rst>`_           ECO round 2        -0.090   -0.311   +0.021              0 (l)   
`eco_7 <eco_7.rst>`_           ECO round 2, final +0.114   0        +0.022              0 (g)   
`signoff_5 <signoff_5.rst>`_   sign-off, PASS     +0.114   0        +0.022              0 (g)   
`signoff_6 <signoff_6.rst>`_   sign-off, PASS     +0.114   0        +0.022              0 (g)   
`place_4 <place_4.rst>`_       detailed placement -0.053   -0.10                        not run
`place_5 <place_5.rst>`_       detailed placement -1.870   -89.69                       not run
`place_5 <place_5.rst>`_       placement, repair  -0.526   -2.37                        not run
`place_6 <place_6.rst>`_       detailed placement -1.920   -111.24                      not run
`place_6 <place_6.rst>`_       placement, repair  -0.572   -13.80                       not run
`place_6 <place_6.rst>`_       placement, region  -0.820   (m)                          not run
`place_6 <place_6.rst>`_       placement, pull    -0.007   -0.01                        not run
`route_5 <route_5.rst>`_       GDS (n)            -0.229   -2.242   -0.066    0 edges   0 (c)
`route_5 <route_5.rst>`_       ECO round 1        -0.059   -0.171   +0.063              not run
`signoff_7 <signoff_7.rst>`_   sign-off, FAIL     +0.100   0        +0.068              0 (g)
`signoff_8 <signoff_8.rst>`_   sign-off, PASS     +0.107   0        +0.068              0 (g)
`cts_5 <cts_5.rst>`_           clock tree, repair -0.274   -28.3    +0.100              not run
`grt_6 <grt_6.rst>`_           global route       -0.463   -36.3    (i)       0 edges   not run
`cts_6 <cts_6.rst>`_           clock tree, repair -0.333   -38.4    +0.100              not run
`grt_7 <grt_7.rst>`_           global route       -1.892   -240.2   (i)       0 edges   not run
`signoff_9 <signoff_9.rst>`_   ECO round 1        -0.214   -2.291   +0.103              not run
`cts_7 <cts_7.rst>`_           clock tree, repair -0.761   -100.8   +0.100              not run
`grt_8 <grt_8.rst>`_           global route       -3.812   -382.9   (i)       0 edges   not run
`signoff_10 <signoff_10.rst>`_ ECO round 1        -0.501   -1.203   -0.115              0 (g)
`signoff_11 <signoff_11.rst>`_ global route       -0.492   -16.1    (i)       0 edges   not run
`signoff_11 <signoff_11.rst>`_ sign-off, routed   -0.308   -12.98   -0.283              0 (g)
`signoff_12 <signoff_12.rst>`_ global route       -0.523   -17.9    (i)       0 edges   not run
`signoff_12 <signoff_12.rst>`_ sign-off, routed   -0.312   -8.152   +0.030              0 (g)
`signoff_12 <signoff_12.rst>`_ sign-off, FAIL     -1.977   -25.41   +0.037              0 (g)
`signoff_13 <signoff_13.rst>`_ global route       -1.306   -80.5    (i)       0 edges   not run
`signoff_13 <signoff_13.rst>`_ routed (o)         -1.090   -59.5    +0.048              0 (o)
`signoff_14 <signoff_14.rst>`_ global route       -1.407   -87.6    (i)       0 edges   not run
`signoff_14 <signoff_14.rst>`_ routed (p)         -1.071   -40.5    +0.091              0 (p)
`signoff_14 <signoff_14.rst>`_ sign-off, routed   -1.071   -40.47   -0.035              0 (g)
`signoff_14 <signoff_14.rst>`_ sign-off, round 1  -0.525   -17.57   +0.019              0 (g)
`signoff_14 <signoff_14.rst>`_ sign-off, round 3  -0.194   -3.958   -0.036              0 (g)
`signoff_14 <signoff_14.rst>`_ sign-off, round 4  -0.074   -0.142   +0.068              0 (g)
`signoff_15 <signoff_15.rst>`_ global route       -0.630   -5.38    (i)       0 edges   not run
`signoff_15 <signoff_15.rst>`_ sign-off, routed   -0.212   -1.764   +0.034              0 (g)
`signoff_15 <signoff_15.rst>`_ sign-off, round 1  -0.016   -0.031   +0.014              0 (g)
`signoff_15 <signoff_15.rst>`_ slack, round 2 (q) +0.086   0        +0.015              not run
============================== ================== ======== ======== ========= ========= ======= ==========

(a) Both the trial of commit fbfd86e and the frozen RTL, still in the
antenna rounds of the routing stage when recorded. (b) The router's own
count, before the antenna rounds; the kit's DRC deck has not run.
(c) The router's count and check_antennas after four rounds of diodes; the
flow's slack at nominal RC. (d) 738 endpoints miss in func3g at the slow
corner. The sign-off slack is the worst over modes and corners, at maximum
RC for setup.
(e) The flow's slack after repair at global routing, with the slow
corner's capacitance scaled by 1.12; the area leaves out fill cells.
(f) 665 endpoints miss in func3g at the slow corner, by 164.5 ns in all.
(g) The kit's main rules. The extra rule sets found nothing on the final
layout (``drc_1``); density was not run.
(h) From the tree stage of ``route_3``, with the layer capacitances fitted
to the extraction; not routed. (i) Before hold repair, which this stage
leaves to the ECO.
(j) Output hold at apb_ready in shift; every register path meets hold.
Sign-off's slack and electrical checks only. (k) The router's count after
two rounds of antenna diodes; no DRC deck ran on this layout.
(l) Sign-off's slack and electrical checks only, every mode and corner;
the router's count after its antenna rounds. From ``eco_3`` on, every row
gives sign-off's figures.
(m) The best of four runs with a placement region for the manager: the
repair's own last line, 1,080 failing endpoints; the region was not kept.
(n) The flow with the register pull at placement; the ECO's first report
on the routed design, with the flow's extraction.
(o) The routed design, read by the first ECO round with its own
extraction before its edits; the router's count after two antenna
rounds, with no DRC deck run. The run stopped in that round's diode
stage.
(p) As (o), on the RTL of e945edc, after three antenna rounds. The rows
after it are the same run, resumed from the first ECO round in a second
session: sign-off's figures on the routed design and on the layouts of
ECO rounds 1, 3 and 4 (round 2 was not judged). The hold column there is
sign-off's worst hold, removal or output hold. The rows of ``signoff_15`` (RTL of 448148a) read the
same way. (q) Sign-off's slack and electrical checks alone.

Records of the other checks:

============================================ ==========================================================
Record                                       Subject
============================================ ==========================================================
`checks_1 <checks_1.rst>`_                   The placement and floorplan checks seen to fail
`rtl_timing_1 <rtl_timing_1.rst>`_,          Placed timing of the RTL against the -0.35 ns goal
`rtl_timing_2 <rtl_timing_2.rst>`_
`function_1 <function_1.rst>`_ to            Bench, mutants and coverage; the settled interface cases
`function_6 <function_6.rst>`_               of survivors 95 and 105
`function_7 <function_7.rst>`_               A source stream from ARB_WON loses dwords (fails, listed)
`function_8 <function_8.rst>`_               A seven-entry ingress buffer that keeps the stream (scratch
                                             copy, not applied)
`function_9 <function_9.rst>`_               Seven RTL repairs, their directed cases, mutants and the
                                             cell count
`function_10 <function_10.rst>`_             The link rate taken as 1.5 Gbps in 1.5 Gbps mode, and its
                                             directed case
`function_11 <function_11.rst>`_             Pacing from the first link cycles after a change to 3.0 Gbps
                                             mode, and its directed case
`function_12 <function_12.rst>`_             Pacing at the first edge after a restart at 75 MHz, and its
                                             directed case
`clock_merge_1 <clock_merge_1.rst>`_         The test clock merged into the clock switches
`rate_switch_1 <rate_switch_1.rst>`_         The rate switch simulation as a delivered result
`eco_8 <eco_8.rst>`_                         Useful skew held to the tree limits, one trial round
`eco_9 <eco_9.rst>`_                         The cause of DRT-0206 in the ECO's detailed route
`antenna_2 <antenna_2.rst>`_                 The strict antenna markers, their cause and the diode stage
`tree_1 <tree_1.rst>`_                       Where the routed fabric tree's insertion goes
`tree_2 <tree_2.rst>`_                       Fabric tree sinks in the SRAM pin channel, split apart
`handoff_1 <handoff_1.rst>`_ to              Hand-off views and their timing models against flat timing
`handoff_3 <handoff_3.rst>`_
`antenna_1 <antenna_1.rst>`_                 Antenna check with the kit's deck made stricter
`drc_1 <drc_1.rst>`_                         Kit DRC with the extra rule sets on the final GDS
============================================ ==========================================================

History of the final layout
---------------------------

The final layout is the fifth route (``route_5``), the first built by the
current flow, after two rounds of the scripted timing ECO on the routed
database (``flow/eco.tcl``). Its placement moves each register whose failing
paths run far away and back towards that side, as far as its other side's
slack pays for, before the setup repair at placement
(``flow/hooks/register_pull.tcl``, ``flow/hooks/place_timing.tcl``). Three
RTL attempts, a setup repair alone and a placement region for the manager
had missed the placed goal of -0.35 ns on fab_a (``rtl_timing_1``,
``rtl_timing_2``, ``place_3`` to ``place_6``). With the register pull the
placed slack is -0.007 ns (``place_6``).

The two ECO rounds took setup from -0.229 ns to +0.107 ns, hold from
-0.066 ns to +0.068 ns, and two overloaded buffers back under the slew and
load limits. The seventh sign-off run (``signoff_7``), made without the
ECO's upsizing, failed on those two buffers. The eighth (``signoff_8``)
ended in SIGNOFF PASS on commit 2fbe43a, with the layout rebuilt from
synthesis on one machine at twelve threads (the ECO at eight). Its picture
``signoff_8.png``, drawn by ``flow/save_image.py``, shows every routed
layer.

The earlier final layout was the fourth route after ``eco_5`` and ``eco_7``
(``signoff_5``, ``signoff_6``), built by the flow before the register pull.
Its hand-off figures (``handoff_2``) come from the scripts of the commit
that adds that record. On its GDS the strict antenna deck found no marker
(``antenna_1``), and the kit's DRC with its extra rule sets, 862 rules in
all, found no marker in 4.5 hours (``drc_1``). It held 93,993 cells without
fill, tap and antenna cells.

Four tree builds missed the insertion and skew targets (``cts_1`` to
``cts_4``). The best routed figures are the third route's, 3.052 ns and
0.681 ns, and the first layout read 3.107 ns and 0.713 ns with
``scripts/clock_tree_figures.py`` and sign-off's extraction. On the fourth
route nearly half of the fabric registers (3,489 of 7,522) arrived after
2.7 ns, and a quarter of the limit goes to the switch, the test multiplexer
and the root buffer. The skew comes from tails above 3.0 ns (``tree_1``).

The size was first planned at about 33,000 instances and 10,000
registers. The plan now gives about 65,000 cells and 14,000 registers
(65,292 and 14,077 at RTL freeze), and ``doc/spec.rst`` derives it by unit.

================================== =============== ================== ===============
Figure                             Earlier         Run                Final layout
================================== =============== ================== ===============
fab_a at placement, func3g         -1.920 ns       ``place_6``,       -0.007 ns
                                                   before the pull
                                                   (commit 6a6df48)
Routed setup                       -0.229 ns       ``route_5``,       +0.107 ns
                                                   before the ECO
Routed hold                        -0.066 ns       ``route_5``,       +0.068 ns
                                                   before the ECO
Slew and load pins over the limit  4 and 2         ``signoff_7``      0 and 0
Fabric insertion, routed           3.397 ns        ``signoff_5``      3.127 ns
Link insertion, routed             2.824 ns        ``signoff_5``      2.660 ns
Fabric skew, routed                0.905 ns        ``signoff_5``      0.745 ns
Port register from its mean        0.609 ns        ``signoff_5``      0.527 ns
Strict antenna deck markers        0               ``antenna_1``      62
================================== =============== ================== ===============

The floorplan picture ``floorplan_1.png`` was drawn from the final layout
of ``signoff_8`` by ``flow/floorplan_image.py``; the README shows
``signoff_13.png``, the routed design of ``signoff_13`` before its ECO.
