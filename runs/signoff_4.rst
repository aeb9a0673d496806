Fourth whole sign-off run: the first ECO round
==============================================

``FINAL=eco JOBS=6 bash scripts/run_signoff.sh`` on the layout of
``eco_5`` (the first round of the timing ECO on ``route_4``), started at
21:40, 3,128 s for the sign-off command, then the project's own scripts.
It was not recorded (no ``RECORD=1``); ``runs/signoff.csv`` still held
``signoff_3``'s figures, which is why the record check failed. The run
checks every mode (func3g, func1g5, shift) at the slow, typical and fast
corners.

The tool's lines
----------------

::

   OPEN  slack        62 of 63 items passed, 1067 s
           fail setup/func3g/slow_1p08V_125C: -0.019488 ns (at least 0),
           g_port[2].u_port.u_ingress.g_rd_onehot.select[3]_reg/Q to g_port[11].u_port.u_egress.g_word[2].data_q[23]_reg/D;
           3 of 30751 endpoints miss, by 0.03272 ns in all
   PASS  electrical   28 of 28 items passed, 1035 s
   PASS  drc          3 of 3 items passed, 2365 s
   PASS  lvs          10 of 10 items passed, 3115 s
   PASS  clocks       27 of 27 items passed, 2921 s
   FAIL  record       15 of 17 items passed, 0 s
           fail hold_slack_ns: 0.02143, recorded as -0.24993 (within 0.141)
           fail setup_slack_ns: -0.019488, recorded as -0.57743 (within 0.141)
   SIGNOFF FAIL ammer_xbar (not signed off): 28 passed; failed: record; open: slack;
   not applicable: frozen, rebuilt, levels, faults

Every other check passed: lock, design, size, bench, structure, placement,
coverage, antenna, equiv (scan held at 0), crossings, grid, macros,
gatesim, parasitics, power (110 mW on the workload, func3g, typical
corner), corners, drc (590 rules of the kit's main deck, 0 markers; extra
rules and density not run), routing, ir (VSS 0.066%, VDD 0.064% against
3%, 552 feed points a rail), exceptions, mutants (the five survivors of
``function_4``), clocks, constrained, sdc, rtl and lvs (SRAMs as black
boxes). Hold is met in every mode and corner (+0.021 ns).

The project's own scripts
-------------------------

Scan shift of the final netlist, the four-state simulation, the rate
switch simulation and the floorplan check passed. The tree figures
failed::

   func3g   slow   fabric   2.493   3.397   2.713   0.905     0.610
   func3g   slow   link     2.353   2.824   2.541   0.471     0.283
   func3g   slow   SRAM clock at most -0.150 ns against its read registers
   func3g   fast   SRAM clock at most -0.012 ns against its read registers
   FAIL: func3g slow: fabric insertion 3.397 ns above 2.7 ns
   FAIL: func3g slow: fabric skew 0.905 ns above 0.6 ns
   FAIL: func3g slow: port register g_port[3].u_port.u_egress.g_word[3].data_q[13]_reg lies +0.610 ns from the fab_a mean, beyond 0.3 ns
   FAIL: func3g slow: link insertion 2.824 ns above 2.7 ns

Every SRAM now clocks ahead of its first read register at both corners
(way 2 had been 0.106 ns late). The port register 0.610 ns from the mean
sits below two of the ECO's delay cells, on a clock gate of
``g_port[3]``'s egress words that useful skew delayed in both passes. While
this run was in its own scripts, ``scripts/run_signoff.sh`` was edited,
and bash, which reads a script as it runs it, printed ``line 48: heck:
command not found`` once; every check still ran and reported.
