Global routing around the macro block
=====================================

Global routing was first tried on the tree stage's database of
`cts_1 <cts_1.rst>`_ in a scratch session, with the router's layer
adjustments of the flow (0.65 on Metal2, 0.5 on Metal3, 0.15 above) and
``-allow_congestion``. It took 20:33 and ended with overflow::

   Metal2          291479        188252           64.59%             0 /  1 / 13
   Metal3          565340        404496           71.55%             3 /  0 / 18
   Metal4          731047        324710           44.42%             0 /  2 / 62
   Metal5          934061        445890           47.74%             1 /  1 / 30
   Total          2521927       1363348           54.06%             4 /  4 / 123

Cause
-----

Of the 95 congested places, 27 were upright edges in the spine and 42 lay
over the macro rows, 41 of those with no capacity at all. Their nets join
the pin channel to the logic below the block. With six ways the block has
two rows facing the channel and a third row facing down, so the write data,
the address and each way's copy of the tag reach macros and registers on
both sides of a macro row::

   net41612: u_route.g_way\[4\].u_way.u_sram.u_macro/A_DIN[44]@(20,1327)
             u_route.g_way\[2\].u_way.u_sram.u_macro/A_DIN[44]@(20,1446)
             u_route.g_way\[0\].u_way.u_sram.u_macro/A_DIN[44]@(20,1665)
   net41388: u_route.g_way\[4\].u_way.tag_q\[9\]_reg/D@(159,1304)
             u_route.g_way\[2\].u_way.tag_q\[9\]_reg/D@(296,1625)

The macros block Metal2 to Metal4, so such a net can only cross a row in the
spine or east of the block. The west column is flush with the core's west
edge, so all of its crossings go through the spine, where the placer had
also put cells at 30% density and the spine's Metal2 was derated by 0.65
like everywhere else.

The flow's own global routing, with the constraints read and the clock
nets held to Metal4 and Metal5, was far worse. Metal4 is blocked over the
macros, and the router then gave up the tree builder's wide rule on clock
nets one at a time, each followed by thirty more rounds::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_route.g_way\[2\].u_way.read_clk

After 30 minutes its interim report held 1,655 congested places, 1,546 of
them without capacity, and the run was stopped.

Fix
---

* Global placement keeps the spine and the pin channel at half density and
  the channel's east mouth free of cells (``global_place.tcl``). The
  blockages are removed after global placement, because the detailed placer
  takes them as hard. Cell density fell from 29.6% to 12.9% in the spine,
  from 32.9% to 16.3% in the channel and from 40.8% to 1.0% at the mouth.
* Global routing derates Metal2 in the spine by 0.2 instead of 0.65.
* Clock nets are routed on every signal layer and at normal width.
