Strict antenna check of the final GDS
=====================================

The kit's antenna deck credits a gate with the diffusion of a driver that
only a higher metal joins, so a net that crosses an SRAM's edge can break
the rule at a lower metal and still pass, and the sign-off command does not
judge those nets. ``scripts/check_antenna_strict.sh`` makes a stricter copy
of the installed deck at run time: no net counts as having a diode, and a
net whose own diode is larger than 0.16 um2 gets a ratio of 0. Any marker
fails the check, as do a deck that the edits no longer match (they must
change exactly four lines) and a missing or unread report. ``make signoff``
now runs it on the final GDS beside the sign-off command
(``scripts/run_signoff.sh``), and ``make check-antenna`` runs it alone.

Final layout
------------

``scripts/check_antenna_strict.sh`` on the GDS of the final layout
(variant ``eco2``, the layout of ``signoff_5``), with four threads::

   check_antenna_strict: klayout ended with 0 after 2787 s
   check_antenna_strict: 31 rules, 0 markers
   check_antenna_strict: pass

The 31 rules are Ant.a, Ant.c, Ant.b and Ant.e on each metal from Metal1
to TopMetal2, Ant.d and Ant.f on each via, Ant.g and Ant.h. A run by hand
with the same deck edits, before the script existed, had found the same,
as had one on the fourth route before the ECO.

The check fails on a bad input
------------------------------

``make test-antenna-check`` writes a GDS with one 0.2 x 1.0 um gate whose
poly contact sits under a 100 x 100 um Metal1 plate, with no diode
(``tests/cases/antenna_gate.py``), and expects the check to fail. It did,
in 4 s::

   check_antenna_strict: Ant.b_Metal1: 1 markers
   check_antenna_strict: Ant.b_Metal2: 1 markers
   ...
   check_antenna_strict: Ant.b_TopMetal2: 1 markers
   check_antenna_strict: 38 rules, 7 markers
   check_antenna_strict: FAIL: antenna markers

The plate counts again at each higher metal, since the ratios are
cumulative.
