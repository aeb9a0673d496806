Hand-off models at the hand-off load
====================================

The hand-off views of the final layout (flow variant ``eco2``) were
written again with ``make handoff-views JOBS=6`` in 8 minutes 17 seconds,
and ``make check-handoff`` passes. Through every Liberty model, each
sample output of ``runs/handoff_1.rst`` now arrives within 0.22 ps of flat
timing at 0.0234 pF, and every setup and hold figure is unchanged.

Cause
-----

``write_timing_model`` (OpenSTA, ``search/MakeTimingModel.cc``) takes an
output arc's delay from the arrival at the port itself
(``graph_->pinLoadVertex(output_pin)``), so the wire from the last driver
to the port is in the arc. It sets the ports' ``set_load`` aside before it
times them (``Sdc::swapPortExtCaps`` in ``saveSdc``), so that arrival is
the one with no load on the port. The table over the load is then built
from the driver cell's own table, shifted to the arrival::

   load_values->push_back(delayAsFloat(delay) + gate_delay - drvr_self_delay);
   slew_values->push_back(delayAsFloat(gate_slew));

A load on the port also slows the wire, by about the wire's resistance
times the load, and nothing in the table holds that resistance. The net of
``scan_out[5]`` is driven by ``wire43879`` (``sg13g2_buf_8``) through
0.540 pF of wire. Flat timing at the slow corner with 0.0234 pF on the
port, and with none, reads::

      Cap       Slew      Delay       Time   Description
   0.56381    0.27333    0.30211    4.25653 ^ wire43879/X (sg13g2_buf_8)
                                             scan_out[5] (net)
              1.10517    0.53750    4.79403 ^ scan_out[5] (out)

   0.54041    0.27390    0.30125    4.25566 ^ wire43879/X (sg13g2_buf_8)
                                             scan_out[5] (net)
              1.03381    0.50070    4.75637 ^ scan_out[5] (out)

The load adds 37.7 ps, of which 36.8 ps is in the wire. The model adds
12.7 ps, the buffer's table from 0.5404 to 0.5638 pF, so it is 25.0 ps
early::

     Cap     Slew    Delay     Time   Description
   0.5638   0.4551   4.7691   4.7691 ^ block/scan_out[5] (ammer_xbar)

A fault in the comparison hid most of this. In a flat session with the
SPEF read, a ``set_load`` on an output port after the first search leaves
the driver's delay as it was (``parallaxsw/OpenSTA`` issue 455 reports
the same fault). A probe
that set the load before the first search and changed it afterwards read
the same arrival each time::

   fresh_0.0234 scan_out[5] arrival 4.79403
   then_0 scan_out[5] arrival 4.79403
   then_0.015 scan_out[5] arrival 4.79403

``flow/handoff_compare.tcl`` times the inputs first, so every flat output
figure of ``handoff_1`` was taken at the constraints' 15 fF, while the
harness took the model at 0.0234 pF. The outputs that came out up to 37 ps
late were mostly those 8.4 fF on weak drivers, such as the
``sg13g2_buf_1`` of ``scan_out[3]``, and the same load cut the miss on
``scan_out[5]`` from 25.0 to 11.5 ps.

Fix
---

``scripts/write_handoff.sh`` writes a copy of each corner's SPEF with a
0.0234 pF capacitor on the port node of every output port (567 ports,
scaled by the file's ``*C_UNIT``), and the model sessions read that copy.
Each output arc then holds the wire's delay at that load.
``write_timing_model`` gives every port the capacitance it sees, which now
counts the load as well, so ``flow/handoff.tcl`` takes 0.0234 pF back off
every output pin. The pins keep the layout's own net capacitance
(0.5404 pF on ``scan_out[5]``, as before), and a parent counts its own
load once. A trial model without that step was 13 to 102 ps late in shift
at the slow corner. The copies are deleted after the model sessions.

``flow/handoff_compare.tcl`` now sets the load on every output before the
first search, in the flat session and in the harness alike.

Results
-------

``check_handoff: the views agree``::

   Liberty shift slow: 1157 pins, 1732 arcs, 581 setup, 581 hold
   Model timing func3g slow: 69 setup figures, model less flat at most -0.0000 ns,
     69 hold figures, model less flat at most +0.0000 ns,
     69 output figures, model less flat at most +0.0002 ns
   Model timing shift slow: 49 setup figures, model less flat at most -0.0000 ns,
     49 hold figures, model less flat at most +0.0000 ns,
     49 output figures, model less flat at most +0.0002 ns
   Model timing shift fast: ... 49 output figures, model less flat at most -0.0001 ns

The output arrivals through the models, less the flat ones, are given
below in ps, with the number of figures outside the check's former 5 ps
early to 60 ps late in parentheses. The 60 ps had allowed for the load
mismatch of the flat reference, so the check now allows outputs 5 ps
either way, as it does setup and hold, and passes. The middle column times the previous models
against flat timing at 0.0234 pF. func1g5 reads the same as func3g.

======= ====== ======================= ======================= ==============
Mode    Corner Before, flat at 15 fF   Before, flat at 23.4 fF After
======= ====== ======================= ======================= ==============
func3g  slow   +0.5 to +36.7           -6.3 to -0.1 (2)        -0.20 to +0.22
func3g  typ    -2.2 to +23.2           -8.0 to -0.2 (2)        -0.13 to +0.14
func3g  fast   -1.7 to +14.7           -6.9 to -0.2 (2)        -0.09 to +0.09
shift   slow   -11.5 to +36.7 (1)      -25.0 to -0.1 (4)       -0.20 to +0.21
shift   typ    -14.4 to +22.8 (1)      -27.0 to -0.2 (5)       -0.13 to +0.13
shift   fast   -16.2 to +14.5 (2)      -28.2 to -0.2 (6)       -0.09 to +0.08
======= ====== ======================= ======================= ==============

The ports that fail in the middle column are ``scan_out[4]``,
``scan_out[5]``, ``scan_out[7]``, ``scan_out[14]``, ``phy0_tx_dword[18]``
and ``phy0_tx_dword[24]``. For ``scan_out[5]``, in ns:

====== ============ ============== ============== =========
Corner Flat, 15 fF  Flat, 23.4 fF  Before         After
====== ============ ============== ============== =========
slow   4.7805       4.7940         4.7691         4.7940
typ    3.1410       3.1536         3.1267         3.1536
fast   2.1869       2.1989         2.1707         2.1989
====== ============ ============== ============== =========

The check fails on a bad input
------------------------------

The negative test of ``handoff_1`` was repeated on a copy of the new
folder, with ``apb_ready`` taken out of the LEF and one arc of
``link_clk_out`` in the func1g5 fast model related to the port itself
(exit 1)::

   FAIL: LEF pins: 1 missing, such as ['apb_ready']
   FAIL: ammer_xbar.func1g5.fast.lib: link_clk_out has a falling_edge arc related to itself
   check_handoff: 2 failures

A second copy with the previous models' figures at 0.0234 pF in
``compare`` failed with the 27 early outputs of the table (exit 1)::

   FAIL: model timing shift slow: output of scan_out[5] on tck is 4.7691 ns through the model and 4.7940 ns flat
   check_handoff: 27 failures

Not checked
-----------

The models are written at the load that the check uses, so the check now
sees them at that point only. At a heavier load an output arc is still
early, by about its net's resistance times the extra load. In a trial at
0.05 pF in shift at the slow corner, ``scan_out[5]`` came out 28.2 ps early
(53.2 ps with the previous model), ``scan_out[4]`` 11.4 ps and
``phy0_tx_dword[24]`` 8.2 ps.

The output transition of a model is the last driver's, before the wire
(``gate_slew`` above). On ``scan_out[5]`` at the slow corner it reads
0.455 ns against 1.105 ns at the port in flat timing, so a parent would
time its first gate with too fast an input. The check does not compare
transitions, and no other port was measured. Only the sample ports were
compared, as before.
