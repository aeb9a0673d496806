Sixth whole sign-off run, with the strict antenna check
=======================================================

``FINAL=eco2 JOBS=8 RECORD=1 bash scripts/run_signoff.sh`` (what ``make
signoff`` runs once the flow is built) on the scripts of commit bfa53c6 and the
same final layout as ``signoff_5`` (variant ``eco2``). The script now also
runs the strict antenna check of the final GDS beside the sign-off command
(``runs/antenna_1.rst``). It took 52 minutes.

Results
-------

::

   SIGNOFF PASS ammer_xbar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   run_signoff: signoff passed in 2401 s
   run_signoff: scan-shift passed in 254 s
   run_signoff: fourstate passed in 15 s
   run_signoff: clock-trees FAILED in 208 s
   run_signoff: rate-switch passed in 3 s
   run_signoff: floorplan passed in 5 s
   run_signoff: antenna-strict passed in 0 s
   check_antenna_strict: klayout ended with 0 after 2634 s
   check_antenna_strict: 31 rules, 0 markers
   run_signoff: 6 passed, 1 failed

The antenna check ran beside the sign-off command, so the script found it
finished when it came to it. The rate switch simulation reused the build
of the run before and ran its four seeds in 3 s.

Every sign-off figure equals ``signoff_5``'s, and ``runs/signoff.csv`` was
written again unchanged: setup +0.114 ns (func3g, slow), hold +0.022 ns
(shift, fast), 110.05 mW, 0.066% of IR drop, 11.46 m of wire, 0 DRC
markers. The tree figures fail with the same eight misses:

=============================== ========= =========
Figure (func3g, slow)           Value     Limit
=============================== ========= =========
Fabric insertion                3.397 ns  2.7 ns
Fabric skew                     0.905 ns  0.6 ns
Port register off the mean      0.609 ns  0.3 ns
Link insertion                  2.824 ns  2.7 ns
=============================== ========= =========

and in func1g5 3.369, 0.905, 0.609 and 2.789 ns.
