Placement checks on bad inputs
==============================

Both placement checks were run on copies of the placed database from
`place_1 <place_1.rst>`_ that were broken on purpose, to show that each miss
stops them. The copies and their scripts stay under ``build/flow/bad``.

``check_floorplan.py`` read a DEF in which one pin of phy 3 was moved 300 um
east, into the slot of phy 4. It exits with 1::

   FAIL: pin phy3_rx_dword[0] at (1201.9, 0.4) is outside the south slot of phy 3
   check: 1 failures

A database whose first macro was turned to R180 and moved onto its
neighbours fails both checks::

   FAIL: macro u_route.g_way\[0\].u_way.u_sram.u_macro has orientation R180
   FAIL: macros u_route.g_way\[0\].u_way.u_sram.u_macro and u_route.g_way\[2\].u_way.u_sram.u_macro overlap
   FAIL: macro u_route.g_way\[0\].u_way.u_sram.u_macro has orientation S, not R0 or MX
   FAIL: row at y=1493.10 enters the halo of u_route.g_way\[0\].u_way.u_sram.u_macro

On the first placed database, where the clock switches' registers were still
in the chains, the chain check traced their clocks and found that tck does
not reach them::

   FAIL: chain 9 holds u_link_switch.u_reset_b.stage1_q_reg, which tck does not reach
   check: 28 failures

``check_place.tcl`` read constraints with one extra exception on a port
that does not exist, and a database in which one buffer's VDD pin was
disconnected::

   FAIL: constraint matches nothing: get_ports phy12_tx_valid
   Unconnected supply pin place41533/VDD
   FAIL: 1 supply pins unconnected

In an earlier run, before ``supply_connect.tcl`` was added to the placement
stages, the same check found 18,144 supply pins of placement buffers without
a net, since ORFS joins them only in its final report. The unconstrained
``link_clk_out`` of the placed database is reported on every input below as
well.

=========================== ======================= =================
Input                       ``check_floorplan.py``  ``check_place.tcl``
=========================== ======================= =================
Placed database             pass                    1 miss
Moved pin                   1 miss                  not run
Switch registers in chains  28 misses               not run
Turned and moved macro      10 misses               3 misses
Unmatched constraint        not run                 1 miss
Open supply pin             not run                 1 miss
=========================== ======================= =================
