Hand-off views of the final layout
==================================

``make handoff-views JOBS=5`` (``scripts/write_handoff.sh``,
``flow/handoff.tcl``, ``scripts/check_handoff.py``) wrote the views of the
final layout (flow variant ``eco2``, the layout of ``signoff_5``) into
``build/handoff`` and checked them against each other. It took 6 minutes:
one session for the LEF abstract and the two netlists (27 s), one for the
constraints of each mode (about 1 minute each) and one for each of the nine
timing models (about 2 minutes each, at 2 threads, five sessions at a time).

Views
-----

===================================== ==================================================
File                                  Source
===================================== ==================================================
``ammer_xbar.gds``                    the flow's final GDS of variant ``eco2``
``ammer_xbar.lef``                    ``write_abstract_lef -bloat_occupied_layers``
``ammer_xbar.v``, ``ammer_xbar.pg.v`` ``write_verilog``, without and with supplies
``ammer_xbar.{slow,typ,fast}.spef``   the sign-off run's own extraction of this layout
``ammer_xbar.MODE.sdc``               ``write_sdc`` of each mode's constraints
``ammer_xbar.MODE.CORNER.lib``        ``write_timing_model``, one session a mode and
                                      corner, with that corner's SPEF
===================================== ==================================================

The script takes the SPEF files only when the sign-off run's copy of the
database is byte for byte the flow's final one. Each timing model is
written in a session that has loaded one corner, and with the constraints'
``set_driving_cell`` left out, since the model would otherwise count the
clock port's driver into every arc.

The tool's lines, and two fixes
-------------------------------

The first check of the views failed on all nine models::

   FAIL: ammer_xbar.func3g.slow.lib pins: 2 not in the netlist, such as ['VDD', 'VSS']
   check_handoff: 9 failures

``write_timing_model`` gives the supply ports as plain input pins. The
view script now turns them into ``pg_pin`` groups on a ``voltage_map`` at
the corner's supply voltage, as the kit's libraries have them, and the
check holds the supply pins and the voltage map of each model.

A trial model of func3g at the slow corner, written with the constraints as
they are, had the forwarded clock ``link_clk_out`` with its only arcs
related to itself, because the constraints define a generated clock on that
port. The view script deletes that generated clock in the model sessions;
the port then has rising- and falling-edge arcs from ``link_a`` (0.600 ns
at 1 fF in func3g at the slow corner). The check fails any arc related to
its own pin.

Results
-------

``check_handoff: the views agree``::

   netlist: 1157 port bits
   LEF: 2354.88 x 1825.74 um, 1157 signal pins, supplies ['VDD', 'VSS']
   GDS: top cells ['ammer_xbar'], outline [0.0, 0.0, 2354.88, 1825.74]
   SPEF slow: design ammer_xbar, 1157 ports
   Liberty func3g slow: 1157 pins, 1737 arcs, 586 setup, 577 hold
   Liberty func3g: fab_a clock tree arrival 3.501 ns slow, 1.726 ns fast
   Liberty func3g: link_a clock tree arrival 2.901 ns slow, 1.376 ns fast
   Liberty func3g: pclk clock tree arrival 2.375 ns slow, 1.009 ns fast
   Liberty shift slow: 1157 pins, 1732 arcs, 581 setup, 581 hold
   Liberty shift: tck clock tree arrival 3.520 ns slow, 1.755 ns fast
   OpenROAD read every Liberty model and the LEF

The clock tree arrivals of the models are the latest register clock pins,
which agree with the routed tree figures of ``signoff_5`` (fabric registers
up to 3.57 ns late at the slow corner).

The check fails on a bad input
------------------------------

A copy of the folder with the pin ``apb_ready`` taken out of the LEF, and
one arc of ``link_clk_out`` in the func1g5 fast model related to the port
itself, failed (exit 1)::

   FAIL: LEF pins: 1 missing, such as ['apb_ready']
   FAIL: ammer_xbar.func1g5.fast.lib: link_clk_out has a falling_edge arc related to itself
   check_handoff: 2 failures

Not done
--------

The timing models were not compared with flat timing of the netlist in a
test harness; the check holds their pins, supplies, corners and clock
arcs, not their delays. The views are written from the existing sign-off
run (``make handoff-views``); ``make handoff`` runs the sign-off first.
