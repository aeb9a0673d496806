Constraints at placement and the 100 um spine
=============================================

This run took the RTL of ``ROUTE_WAYS`` = 6 through ``make flow-place`` on
eight threads, with the spine between the macro columns widened to 100 um
as `spine_1 <spine_1.rst>`_ proposed, and with each clock switch placed
beside its pins. It is the first run in which ``check-place`` passes, so the
CI target runs to its end.

The scan constraints stopped the session
----------------------------------------

``check-place`` of `place_1 <place_1.rst>`_ stopped while reading the
constraints::

   Error: flow.sdc, 5 scan.sdc: scan_in[15] meets registers of the clocks link_a link_b, where a chain must stay inside one

The flow creates all six clocks. ``all_registers -clock link_b`` follows
``link_b`` through the link switch's merge gate although the case analysis
holds that input at 0, so it lists every link register (6,425 of them)
under ``link_b`` as well as under ``link_a``. A query of the clock pins
themselves shows only ``link_a`` and ``tck`` there. In the flow's mode the
chains are timed in func3g, so ``scan.sdc`` now decides a chain's clock
among ``fab_a``, ``link_a`` and ``pclk`` only, and the reason stands beside
that line.

Why link_clk_out was unconstrained
----------------------------------

OpenSTA counts an output port as constrained only when an output delay or a
``set_max_delay`` ends on it. A generated clock defined on the port makes it
a clock source and checks nothing. In the flow's mode ``test_mode`` is free
and timed on ``tck``, and it reaches ``link_clk_out`` through the select pin
of ``u_link_test_mux``, so the port is a data endpoint with no check. With
the generated clock left on the port, an output delay there matched no path
at all, because the clock source ends the data arrival::

   report_checks -to [get_ports link_clk_out]
   No paths found.

Without the generated clock the same budget times the select path::

   Startpoint: test_mode (input port clocked by tck)
   Endpoint: link_clk_out (output port clocked by tck)
   ...
   -0.49   slack (VIOLATED)

The slack is negative only because the link tree is not built yet, so the
mux drives 6,400 clock pins. The constraints now give ``link_clk_out`` the
shift budget on ``tck`` in the flow, like the other test ports, and the flow
creates the generated clock only once the tree is built. Sign-off modes
create it as before. A tree built with the generated clock in place, in a
scratch session, finished without CTS-0114, so a single generated clock on
the port does not trouble the tree builder.

Clock switches beside their pins
--------------------------------

In `place_1 <place_1.rst>`_ the placer put both switches and all three test
clock muxes near y = 900 um, between the ``tck`` pin and the rest, although
the link clock pins lie at y = 52 um and the fabric pins at y = 670 um. The
new hook ``clock_sources.tcl`` places each switch's cells (gates, merge
gate, test clock mux and its own registers) in short rows at the core's
west edge next to its pin pair, and holds them FIRM through placement::

   Clock source beside link_a link_b: 34 cells on 9 rows
   Clock source beside fab_a fab_b: 34 cells on 9 rows
   Clock source beside pclk: 1 cells on 1 rows

Results
-------

The RTL had changed since `place_1 <place_1.rst>`_ (the fabric domain grew
by 239 flops), so the outline grew with it.

=============================== ============== ==============
Figure                          place_1        place_2
=============================== ============== ==============
Cells (synthesis buffers out)   60,128         60,710
Flops                           13,104         13,343
Cell area with scan flops       1,319,487 um2  1,340,775 um2
Core                            2280.00 x      2290.08 x
                                1753.92 um     1761.48 um
Spine                           60 um          100 um
Utilization (floorplan check)   47.2%          47.3%
Routability congestion          1.140          1.138
Worst setup slack               -5.23 ns       -5.68 ns
Total negative slack            -34,968 ns     -34,772 ns
Worst hold slack                -0.45 ns       -0.38 ns
Design area                     2,010,235 um2  2,012,441 um2
``check-place``                 stops          passes
``check-floorplan``             passes         passes
=============================== ============== ==============

The sixteen chains hold 848 or 849 fabric flops (eight chains), 109 pclk
flops (one) and 916 or 917 link flops (seven). ``make flow-place`` took
12:10 from the RTL, of which global placement took 7:23.

The early sign-off run on this database then failed on one endpoint::

   fail endpoints/func3g: 1 endpoints are unconstrained: u_link_switch.u_enable_b_seen.stage1_q_reg/D

Global placement had put a buffer between ``u_link_switch.on_b_reg`` and
its clock gate, because the switch now sits 1 mm from the sequencer. The
case analysis stood on the buffer's output, so the register's own net, which
also feeds the other side's synchronizer, carried no constant. The
constraints now walk back through buffers to the enable register, and the
register's output reads 0 in func3g.
