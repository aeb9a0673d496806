Global route with the extracted layer capacitance
=================================================

This trial reran the global routing stage from the tree stage of
``route_3`` (variant ``rccal``, 8 threads) with the layer capacitances
fitted to the extraction in ``flow/hooks/corner_rc.tcl`` (Metal5 0.208
fF/um against the platform's 0.086, see ``signoff_2``). Everything else
is the flow of ``route_3``.

Before repair, the stage now sees what sign-off read on the routed layout
of ``route_3``, where the platform's values had shown only 214 endpoints
and 113 slew and 20 capacitance pins:

=============================== ===================== =====================
Figure (flow, func3g, slow cap) ``route_3``           This trial
=============================== ===================== =====================
Slew and capacitance pins       113 and 20            175 and 152
Buffers from repair_design      159                   330
Setup WNS before timing repair  -1.640 ns             -2.225 ns
Setup endpoints before repair   214                   1,062
=============================== ===================== =====================

::

   [INFO RSZ-0094] Found 1062 endpoints with setup violations.
       0* | ... | -2.225 | -362.0 | -390.9 | 1062 | u_route.result_port\[2\]_reg/D
      20* | ... | -1.359 | -262.9 | -378.5 | 1062 | u_manager.u_scan.mask_first\[8\]_

The stage ended after 79 minutes with no overflow. Timing repair took 34
minutes and left 31 endpoints, hold repair after the route needed only
4 buffers::

   final | 34 | 537 | 194 | 0 | 179 | +0.2% | -0.635 | -47.0 | -8.6 | 31 | u_manager.u_scan.mask_first\[8\]_reg/D
   [INFO RSZ-0032] Inserted 4 hold buffers.

=============================== ===================== =====================
Figure after repair             ``route_3``           This trial
=============================== ===================== =====================
Setup WNS                       -0.068 ns             -0.635 ns
Setup endpoints missing         2                     31
Hold WNS                        +0.100 ns             +0.100 ns
Overflow                        0 edges               0 edges
=============================== ===================== =====================

The trial's -0.635 ns is read with the loads that sign-off extracts, so it
is the better forecast of a routed result than ``route_3``'s -0.068 ns,
which became -1.197 ns at sign-off. The worst endpoints are in the
manager (``mask_first``, ``all_held``) and at split clock gate enables.
The trial has not been routed.
