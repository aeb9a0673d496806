Hand-off views of the final layout
==================================

``make handoff-views JOBS=6`` (``scripts/write_handoff.sh``,
``flow/handoff.tcl``, ``flow/handoff_compare.tcl``,
``scripts/check_handoff.py``) wrote the views of the final layout (flow
variant ``eco2``, the layout of ``signoff_5``) into ``build/handoff`` and
checked them against each other. It took 8 minutes 40 seconds: one session
for the LEF abstract and the two netlists (27 s), one for the constraints
of each mode (about 1 minute each), one for each of the nine timing models
(about 2 minutes each, at 2 threads, six sessions at a time), and the
timing of sample ports flat and through each model (about 1.5 minutes
each flat, 1 s through a model).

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

The clock tree arrivals of the models are the latest register clock pins.
At the slow corner the fabric's 3.501 ns lies near the latest late arrival
of a fabric register, 3.569 ns (``tree_1``); the tree figures of
``signoff_5`` take the midpoint of early and late and read 3.397 ns.

The check fails on a bad input
------------------------------

A copy of the folder with the pin ``apb_ready`` taken out of the LEF, and
one arc of ``link_clk_out`` in the func1g5 fast model related to the port
itself, failed (exit 1)::

   FAIL: LEF pins: 1 missing, such as ['apb_ready']
   FAIL: ammer_xbar.func1g5.fast.lib: link_clk_out has a falling_edge arc related to itself
   check_handoff: 2 failures

Timing through the models against flat timing
---------------------------------------------

For each mode and corner, ``flow/handoff_compare.tcl`` times sample ports
twice with zero port delays and no clock uncertainty: flat, on the final
layout with that corner's SPEF, and through that mode's and corner's model
in a harness netlist that holds the block as one cell. The samples are
phy 0's receive and transmit dwords, phy 4's receive valid, phy 9's event
code, phy 11's response, the APB write and read data, and in shift the
scan ports; each input gives its setup and hold requirement against its
clock and each output its latest arrival at a load of 0.0234 pF. The check
allows 5 ps either way on the inputs, and on the outputs from 5 ps early to
60 ps late, since the model lumps the output net.

Two findings shaped the comparison. ``write_timing_model`` leaves out the
constraints' 5% OCV derates, so the flat sessions leave them out too, and
the manifest tells the user of a model to derate its cell; with the derates
in the flat figures, every sample differed by 0.14 to 0.23 ns, as 5% of the
clock and data delays. And the models give the tree's insertion as clock
tree path arcs, which count only on a propagated clock: with ideal clocks
in the harness, hold requirements and output arrivals came out 2.79 ns
early.

Results::

   Model timing func3g slow: 69 setup figures, model less flat at most -0.0000 ns,
     69 hold figures, model less flat at most +0.0000 ns,
     69 output figures, model less flat at most +0.0367 ns
   Model timing func3g fast: ... output figures, model less flat at most +0.0147 ns
   Model timing shift slow: 49 setup figures, ... 49 output figures, model less flat at most +0.0367 ns
   Model timing shift fast: ... 49 output figures, model less flat at most -0.0162 ns
   FAIL: model timing shift slow: output of scan_out[5] on tck is 4.7691 ns through the model and 4.7805 ns flat
   FAIL: model timing shift typ: output of scan_out[5] on tck is 3.1267 ns through the model and 3.1410 ns flat
   FAIL: model timing shift fast: output of scan_out[4] on tck is 1.6457 ns through the model and 1.6515 ns flat
   FAIL: model timing shift fast: output of scan_out[5] on tck is 2.1707 ns through the model and 2.1869 ns flat
   check_handoff: 4 failures

Setup and hold through every model equal flat timing to the picosecond.
Output arrivals through the models are up to 37 ps late, except on
``scan_out[4]`` and ``scan_out[5]`` in shift, where they are 6 to 16 ps
early: those ports are driven across long nets, and the model's table,
indexed by the lumped capacitance, leaves out the wire's delay from the
driver to the port. The four failures stand as a listed miss
(``signoff/pending``, ``handoff_models``); at tck's 40 ns period they are
far from any limit, but a model that is early is optimistic.

Not done
--------

Only the sample ports above were compared; the others were not. The views
are written from the existing sign-off run (``make handoff-views``);
``make handoff`` runs the sign-off first.
