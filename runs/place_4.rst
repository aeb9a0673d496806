Placement with setup repair
===========================

The frozen RTL (commit 857ca1d) was placed again from the global placement
of the final layout (``3_3_place_gp.odb``, ``FLOW_THREADS=12``), with one
change to the flow: after resizing, the placement stage now repairs setup
with placement parasitics and ideal clocks (``flow/hooks/place_timing.tcl``,
run as ``POST_RESIZE_TCL``), and detailed placement then legalizes the new
and resized cells. ``make check-placed-timing`` reads the result
(``flow/report_placed.tcl``): slow corner, both corners' wire loads as the
extraction fits them (``corner_rc.tcl``), ideal clocks, scan flops, clock
gates, 5% OCV and the setup uncertainty, in the flow's func3g and in
func1g5.

Cause
-----

In ``place_3`` every failing path of ``fab_a`` started at a register of the
manager or the port units that synthesis had left at the smallest size,
driving a net to several port units across the die. The flow repaired no
setup before the tree, so the figure at placement was set by how far
global placement happened to put those drivers from their loads: -0.764,
-1.384 and -1.632 ns for nearly the same netlist (``rtl_timing_1``,
``rtl_timing_2``, ``place_3``). The RTL changes of those records took out
the deep logic, and what was left was drive strength and wire, which
sizing and buffering mend and the RTL cannot.

Fix
---

The new hook runs ``repair_timing -setup`` with a margin of 0 on every
failing endpoint, after ``repair_design`` and before detailed placement,
with every cell and net of the clock network kept from it::

   Clock network kept from repair: 424 cells, 425 nets
   [INFO RSZ-0094] Found 190 endpoints with setup violations.
       final |  14 | 135 |  54 | 0 | 49 | +0.1% | -5.461 | -18.1 | -5.5 | 4 | link_clk_out
   [INFO RSZ-0051] Resized 135 instances: 135 up, 0 up match, 0 down, 0 VT
   Took 83 seconds: source .../flow/hooks/place_timing.tcl

It removed 14 buffers, sized 135 cells up and inserted 54 buffers, for
0.1% of area. The -5.461 ns is the forwarded clock's port, which the flow
times as data before the tree and which no repair can mend there, and
which the placed figures below leave out because it is no ``fab_a`` path.

The first run of the hook had no such guard. It cloned the link test
multiplexer (``clone43959``, a ``sg13g2_mux2_1``) onto 1,139 of the 2,279
loads of the link clock root, to mend that port path, and the tree stage
then put the link registers at 3.201 to 3.609 ns against 2.259 to 2.597 ns
before. That run was stopped during global routing.

Results
-------

The report script was also run on the frozen placement of ``place_3``
(``3_place.odb`` of the final layout), where it reads -1.201 ns against
the -1.632 ns of that record, whose report script was not kept. Both
columns below come from the committed script.

=============================== ================= ==================
Figure (slow corner, ``3_5``)   ``place_3``       Setup repair
=============================== ================= ==================
``fab_a`` WNS, func3g           -1.201 ns         -0.053 ns
``fab_a`` TNS, func3g           -37.59 ns         -0.10 ns
``fab_a`` failing endpoints     154               3
``link_a`` WNS, func3g          +0.829 ns         +0.819 ns
``pclk`` WNS, func3g            +3.066 ns         +3.059 ns
``fab_b`` WNS, func1g5          +4.233 ns         +4.234 ns
Credit loop (R1), full to write +0.802 ns         +0.769 ns
Crossbar data to egress word    +1.598 ns         +1.629 ns
SRAM read (R15), to register    +0.248 ns         +0.251 ns
=============================== ================= ==================

The goal of -0.35 ns on ``fab_a`` in func3g is met, and func1g5 meets.
The three paths left run from an accept event of the manager, across the
die on a chain of large buffers, through the response select to the
response code::

   0.367 v u_manager.event_accept[6]_reg/Q (sg13g2_sdfrbpq_1)
   1.746 v place39925/X (sg13g2_buf_8)
   4.342 v place28513/X (sg13g2_buf_16)
         v u_manager.resp_code[9]_reg/D
  -0.053   slack (VIOLATED)

The credit loop is reported from the egress buffer's synchronized read
pointer, through the full flag, to its write pointer. The SRAM read is
reported from the macros' ``A_DOUT`` pins.

The check fails on a bad input: on the frozen placement it prints
``FAIL: fab_a WNS -1.201 ns in func3g, against -0.35 ns`` and exits 1.

A trial of the hook on a global placement rebuilt at four threads read
+0.021 ns. The placer's result depends on its thread count, so the
figures above are those of the flow's own count of twelve.

What this changes
-----------------

A rebuild of the placement from the committed files on another machine
did not repeat this figure (``runs/place_5.rst``: -0.526 and -0.691 ns on
a new global placement). The hook therefore runs only in the trial variant
``place_repair``, and the default flow, which built the signed-off layout,
is unchanged.
