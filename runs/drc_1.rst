Kit DRC with the extra rule sets
================================

The main configuration runs the kit's main DRC rules only, as a release
does above 10,000 cells. ``make check-drc-extra`` runs the sign-off
command's ``drc`` check alone with the extra rule sets in
(``signoff/ammer_xbar_drc_extra.toml``), on the GDS of the final layout
(variant ``eco2``, the layout of ``signoff_5``), with ``-j 6``::

   PASS  drc          3 of 3 items passed, 16306 s
     gds/wires: 0 shapes of the database are missing from the GDS
     gds/cells: 0 cells differ between the GDS and the database
     deck: ran 862 KLayout rules
     note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
     note: density was not checked

Every deck ended with no marker. The command runs the decks side by side,
one thread each, and the two longest set the time:

=================================== ============ =======
Deck                                Time (s)     Markers
=================================== ============ =======
Wells                               716          0
Back end                            1,030        0
Front end                           1,124        0
Extra set 5 (metal rules, 90)       1,495        0
Extra set 1 (LU.a)                  1,751        0
Extra set 3 (LU.d1)                 2,308        0
Extra set 2 (LU.d)                  2,422        0
Extra set 0 (front end, 181 rules)  12,657       0
Extra set 4 (LU.c, LU.c1)           15,746       0
=================================== ============ =======

On the first layout, three of the extra sets had still been running after
100 minutes (``signoff_1``); they need three and a half to four and a half
hours on this die. The density rules were not run, because the layout
holds no fill shapes.
