Clock trees from the stock builder
==================================

The first clock tree was built on the placed database of
`place_2 <place_2.rst>`_ with the stock settings of the time (buffers every
100 um, leaves of 8 sinks within 60 um). The fabric tree reached 4.5 ns and
the link tree 6.0 ns, against the specification's 2.7 ns. The trees were then
rebuilt in scratch sessions from the same ``3_place.odb``, one change at a
time, and measured at the slow corner with placement parasitics before any
timing repair. Insertion is counted from the clock port, through the switch,
to every register of the tree, the switches' own registers left out.

Link registers without a tree
-----------------------------

The builder skipped the root net of the link tree::

   [WARNING CTS-0105] Net "net2102" already has clock buffer output2103. Skipping...
   [WARNING CTS-0105] Net "link_clk_out" already has clock buffer output2103. Skipping...

``output2103`` is the port buffer of ``link_clk_out``, which sits on the
root of the link tree. Only the clock-gated branches got trees, and the 6,400
registers on the root net were reached through chains of up to 50 balancing
buffers::

   17    0.14    0.07    0.12   18.93 ^ delaybuf_497_link_a/X (sg13g2_buf_16)
   17    0.09    0.05    0.14   19.07 ^ delaybuf_483_link_a/X (sg13g2_buf_16)
                 0.06    0.01   19.07 ^ g_port[0].u_port.rx_dword_q[4]_reg/CLK

The hook ``pre_cts.tcl`` now disconnects the port buffer before the tree is
built, and ``post_cts.tcl`` connects it again to the root, right after the
test clock mux, which is where the specification takes ``link_clk_out``.

A mux driving the root wire
---------------------------

The builder places each root buffer at the middle of its sinks, about a
millimetre from the test clock mux, so a ``sg13g2_mux2_2`` drove that wire::

   2    0.24    0.69    0.54    1.04 ^ u_fab_test_mux.u_cell/X (sg13g2_mux2_2)
   2    0.04    0.08    0.77    1.81 ^ clkbuf_0_clk_fab/X (sg13g2_buf_16)

A ``sg13g2_buf_16`` beside each mux, added after the tree, takes that from
1.31 ns to about 0.35 ns. Added before the tree, the same buffer made the
builder skip the root net again (CTS-0105) and the insertion rose to 8.4 ns.

Buffer distance and the clock wire
----------------------------------

The platform estimates every clock wire at 2.49 ohm/um, close to Metal2.
With that estimate the builder pads the trunks for wire delay that a Metal4
trunk does not have. Clock wires are now estimated on Metal4 and global
routing keeps clock nets on Metal4 and Metal5.

=== ================================================ ============= ============= =========
Run Change                                           Fabric (ns)   Link (ns)     pclk mean
=== ================================================ ============= ============= =========
a   stock, 100 um                                    3.97 to 4.53  2.84 to 6.01  1.08
b   root buffer before the tree, 200 um              2.88 to 8.43  2.54 to 7.11  0.99
f   root buffer after the tree, 200 um               3.12 to 3.67  2.84 to 6.04  1.06
h   f, port buffer of link_clk_out set aside         3.12 to 3.67  3.06 to 3.52  1.06
i   h, 400 um                                        2.88 to 3.56  2.69 to 3.10  1.06
j   h, 600 um                                        2.81 to 3.51  2.53 to 3.30  1.06
k   h, 800 um                                        2.69 to 3.50  2.60 to 3.52  1.06
l   i, clock wires on Metal4                         2.60 to 3.10  2.24 to 2.58  1.06
m   l, 600 um                                        2.59 to 3.12  2.14 to 2.58  1.06
=== ================================================ ============= ============= =========

Settings of ``l`` were kept: 400 um, leaves of 8 within 60 um, Metal4 wire
estimate. A wider leaf diameter (100 um) and ``-balance_levels`` changed
nothing. The link tree now meets 2.7 ns and 0.6 ns. The fabric tree misses
the insertion limit by about 0.4 ns, and its skew is 0.50 ns.

Where the fabric tree spends its time
-------------------------------------

The fabric tree has 2,059 registers on its root and 269 clock gates from
synthesis, each with its own small tree. The builder balances the two
groups, so the registers on the root are padded with six buffers (0.7 ns)
to meet the gated branches::

   0.92 ^ root_u_fab_test_mux45604/X (sg13g2_buf_16)
   1.12 ^ delaybuf_73_fab_a/X (sg13g2_buf_16)
   ...
   1.83 ^ clkbuf_regs_1_fab_a/X (sg13g2_buf_16)
   3.26 ^ g_port[0].u_port.u_ingress.u_wr_gray_sync.stage1_q[0]_reg/CLK

Ahead of the tree, the port and the switch take 0.73 ns (the builder's two
buffers on the port net 0.21 ns, the switch's clock gate 0.14 ns, its merge
gate 0.13 ns, the test clock mux 0.21 ns). The hook removes the buffers on
the port nets, since the port's driver reaches the switch's gate and
registers within a few microns.

A reset with a port budget
--------------------------

The first timing repair after the tree stalled at -7.2 ns on the reset pins
of the port units::

   Startpoint: apb_rst_n (input port clocked by pclk)
   ...
                            9.000   11.371 ^ input external delay
   ...
                            7.042    7.042   max_delay
                                   -8.080   slack (VIOLATED)

``apb_rst_n`` matches ``apb_*``, so it took the APB input budget of 9 ns on
top of the 7.042 ns bound that every raw reset has. The constraints now
leave it out of the APB budget, as the other resets are. The same error had
set the worst slack and nearly all of the negative slack at placement:
with it gone, the placement of the same netlist reads -80.5 ns of total
negative slack instead of -34,772 ns.

The fix did not reach the tree stage at first, because the stock flow
carries the constraints that the floorplan stage wrote (``3_place.sdc`` is a
copy of ``2_floorplan.sdc``) and reading the files again after the tree
adds to them but does not take the old input delay away. ``flow.mk`` now
writes ``3_place.sdc`` again from the current files whenever they change.

Result
------

With the settings above, the SRAM clocks moved ahead of their read gates
and two delay cells on the APB root, repair at the tree stage ended at::

       final |      12 |     416 |       50 |      0 |    93 |    +0.1% |   -0.661 |      -57.5 |       -5.9 |     47 | g_port\[1\].u_port.u_egress.g_word\[3\].g_gated
   [INFO RSZ-0032] Inserted 1054 hold buffers.

The worst path is the clock gating check of an egress word's gate, whose
enable comes from another port's state across the die. Repair covered the
worst tenth of the failing endpoints (``TNS_END_PERCENT`` = 10). The tree
stage took 11 minutes.

``make check-clocks`` measured the tree stage's database, one session for
each mode and corner, with clock wires estimated on Metal4 (slow corner,
func3g, in ns)::

   mode     corner tree       min     max    mean    skew  port off
   func3g   slow   fabric   2.439   2.887   2.608   0.448     0.279
   func3g   slow   link     2.066   2.406   2.243   0.340    -0.177
   func3g   slow   apb      2.183   2.288   2.247   0.106    -0.065
   func3g   slow   SRAM clock at most -0.698 ns against its read registers
   func3g   slow   link_clk_out at 0.712 ns, link port registers at 2.245 ns, link layers add 1.533 ns
   FAIL: func3g slow: fabric insertion 2.887 ns above 2.7 ns

======================================== ========= ========= ========
Figure (func3g, slow corner)             Target    Before    Now
======================================== ========= ========= ========
Fabric insertion                         2.7       4.53      2.89
Fabric skew                              0.6       0.56      0.45
Link insertion                           2.7       6.01      2.41
Link skew                                0.6       3.17      0.34
Port registers about their mean          0.3                 0.28
SRAM clock against its read registers    0 or less +0.30     -0.70
APB mean against all registers (tck)     near      -1.11     +0.08
Insertion to add after link_clk_out                          1.53
======================================== ========= ========= ========

The insertion and skew before are those of run ``a``, the SRAM and APB
figures before are from the tree stage before the macros were moved and
the delay cells added. At the fast corner the link layers must add 0.74 ns
after ``link_clk_out``.
func1g5 gives the same trees within 0.02 ns. The fabric insertion misses
the limit by 0.19 ns at the slow corner and stands in ``signoff/pending``.
Before the macros were moved ahead of their read gates, the script failed
on each of them::

   FAIL: func3g slow: clock of u_route.g_way[2].u_way.u_sram.u_macro 0.301 ns later than its first read register

Not tried
---------

A trunk of our own with the gated branches hung on its taps, which the
builder then leaves unbalanced, and fewer, larger clock gates at synthesis.
