Fifth whole sign-off run: the final layout, SIGNOFF PASS
=========================================================

``FINAL=eco2 JOBS=12 RECORD=1 bash scripts/run_signoff.sh`` on the layout of
``eco_7`` (the second round of the timing ECO on ``route_4``), started at
23:17, 2,384 s for the sign-off command, then the project's own scripts.
It checked every mode (func3g, func1g5, shift) at the slow, typical and
fast corners and wrote ``runs/signoff.csv``. The ``ammer_xbar:slack`` and
``ammer_xbar:electrical`` rows had been taken out of ``signoff/pending``
before it started.

The tool's lines
----------------

::

   PASS  electrical   28 of 28 items passed, 845 s
   PASS  slack        63 of 63 items passed, 874 s
   PASS  clocks       27 of 27 items passed, 1876 s
   PASS  lvs          10 of 10 items passed, 1981 s
   PASS  drc          3 of 3 items passed, 2106 s
   PASS  routing      6 of 6 items passed, 2365 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_ingress_mb_per_s=3600.1 bench_egress_mb_per_s=3600.1 synth_cells=65292
   die_area_um2=4.2994e+06 core_area_um2=4.1208e+06 cell_area_um2=1.9534e+06
   wire_length_um=1.1462e+07 power_mw=110.05 period_ns=7.042 setup_slack_ns=0.11428
   hold_slack_ns=0.021597 timed_endpoints=1.5015e+05 exceptions=9 excepted_endpoints=14000
   max_delays_ns=54.46
   SIGNOFF PASS ammer_xbar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

================================ =============================================================
Check                            Figure
================================ =============================================================
Setup, worst                     +0.114 ns, func3g slow, ``u_manager.path[80]`` to
                                 ``u_manager.rotate_start[2]``
Hold, worst                      +0.022 ns, shift fast, ``fab_rst_n`` into
                                 ``u_fab_reset.stage1_q``; +0.090 ns in func3g fast
Slew                             0 pins over; worst an SRAM data pin at 0.468 ns against 0.5952
Capacitance, fanout              0 pins over (worst 293.4 fF of 300, fanout 8 of 8)
Power on the workload            110.1 mW (func3g, typical corner)
Static IR drop                   VSS 0.066%, VDD 0.064% against 3%, 552 feed points a rail
DRC                              590 rules of the kit's main deck, 0 markers; extra rules and
                                 density not run
LVS                              pass, 0 opens, 0 shorts, SRAMs as black boxes
Routing                          0 opens of 93,326 nets, 0 shorts, 0 rule violations, nothing
                                 above Metal5
Wire length                      11.46 m
================================ =============================================================

Every other check passed as in ``signoff_4``: lock, design, size, bench,
structure, placement, coverage, antenna, equiv (scan held at 0),
crossings, grid, macros, gatesim, parasitics, power, corners, exceptions,
mutants (the five survivors of ``function_4``), constrained, sdc and rtl.

The project's own scripts
-------------------------

``run_signoff: 5 passed, 1 failed``: the sign-off command and four of the
five project scripts passed (scan shift of the final netlist, the
four-state simulation, the rate switch simulation with four seeds and the
floorplan check), and the tree figures failed with eight misses::

   func3g   slow   fabric   2.493   3.397   2.714   0.905     0.609
   func3g   slow   link     2.353   2.824   2.541   0.471     0.283
   func3g   slow   SRAM clock at most -0.149 ns against its read registers
   func3g   fast   SRAM clock at most -0.011 ns against its read registers
   FAIL: func3g slow: fabric insertion 3.397 ns above 2.7 ns
   FAIL: func3g slow: fabric skew 0.905 ns above 0.6 ns
   FAIL: func3g slow: port register g_port[3].u_port.u_egress.g_word[3].data_q[13]_reg lies +0.609 ns from the fab_a mean, beyond 0.3 ns
   FAIL: func3g slow: link insertion 2.824 ns above 2.7 ns

and the same four in func1g5. These are the project's tree targets, which
the sign-off command does not set; they stay in ``signoff/pending``.
