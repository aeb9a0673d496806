AMMER-XBAR specification
========================

AMMER-XBAR is the expander function of a 12-phy SAS edge expander in IHP
SG13G2. It contains the expander connection manager, the route lookup, the
broadcast primitive processor and a 12x12 dword crossbar, in the sense of the
expander model in the Serial Attached SCSI Architecture reference (expander
model, expander interface details). Phys 0 to 7 serve the drives of an
eight-drive shelf, and phys 8 to 11 form the four-wide host port. PHYs, link
layers and the management processor are outside the block.

The block is one flat level, ``ammer_xbar``. Its ports, registers and the
behaviour seen at them are given in the interface document. This document
describes how the block is built, so that you can follow the RTL, the
constraints and the floorplan.

Operation
---------

A link layer hands the block the body of each OPEN address frame that its
attached device sends. The route lookup turns the destination SAS address
into a destination port, the connection manager arbitrates among the
requests for that port and picks an idle phy of it, and the OPEN is forwarded
through the crossbar on that phy. From then on the crossbar carries the
connection's dwords in both directions until both sides have closed.
Broadcast primitives are copied to the phys of every other port.

The fabric (route lookup, connection manager, crossbar, broadcast and the
fabric registers) runs at 142 MHz in 3.0 Gbps mode and at 71 MHz in 1.5 Gbps
mode. The link side of each port unit runs on the PHY dword clock, 75 MHz or
37.5 MHz. One dword moves per port per link cycle in each direction, so the
block carries 12 x 4 bytes x 75 MHz = 3,600 MB/s each way at 3.0 Gbps.

Units
-----

=================== ======================= ======== =========================================================
Unit                Module                  Clock    Contents
=================== ======================= ======== =========================================================
Port unit (12)      ``ax_port``             link,    rx register, OPEN body capture and hold, request
                                            fabric   channel, ingress and egress elastic buffers, event,
                                                     response and broadcast channels, tx register, pacing
Crossbar            ``ax_crossbar``         fabric   Twelve 12:1 muxes of 34 bits, one per destination
Route lookup        ``ax_route_lookup``     fabric   Request selection, attached compares, ``ROUTE_WAYS``
                    ``ax_route_way``                 ways (SRAM wrapper, read register, tag compare), way
                                                     select, verdict
Connection manager  ``ax_conn_manager``     fabric   Per-phy state, arbitration, AWT, forwarding, events,
                                                     collisions, wait-for matrix and cycle search, responses
Broadcast           ``ax_broadcast``        fabric   Pending flags per phy and type, fan-out by port number
Registers           ``ax_apb_regs``,        pclk,    APB slave, rate register, request channel, fabric
                    ``ax_cfg_regs``         fabric   registers, table write staging, microsecond tick
Clocking            ``ax_clock_switch``,    all      Glitch-free switches, rate sequencing, scan clock
                    ``ax_rate_sequencer``,           muxes, channel guards and cell wrappers
                    ``ax_test_clock_mux``,
                    ``ax_channel_guard``,
                    ``ax_clock_gate``,
                    ``ax_sync``,
                    ``ax_reset_sync``
=================== ======================= ======== =========================================================

Data path
---------

Dwords are 33 bits, with the primitive flag in bit 32. Each elastic buffer is
an asynchronous FIFO of exactly four entries with Gray-coded pointers, each
pointer crossing through a two-stage synchronizer.

The ingress buffer takes rx dwords in the link domain and is read by the
crossbar in the fabric domain. The egress buffer is 34 bits wide, the dword
and the OPEN marker that becomes ``tx_open``. The crossbar mux writes the
destination's egress entry directly, so that entry is the crossbar's
registered output, and the source's ingress buffer is read in the same
fabric cycle. A source is read only when its partner's egress buffer is not
full, and the full flag is taken straight from the synchronized read pointer.

This loop sets the throughput. At 75 MHz and 142 MHz a slot of the egress
buffer returns about 51 ns after it was written: two link synchronizer flops
and the read, two fabric synchronizer flops, and the write. Four entries
cover 4 x 13.33 = 53.3 ns, so a stream of one dword per link cycle is
sustained. Any further register in the loop brings it to about 60 ns and
0.89 dwords per link cycle, and the ingress buffer, which has no
back-pressure towards the link layer, then overflows within 25 to 40 link
cycles. In 1.5 Gbps mode every figure doubles, and the ratio is the same.

The path from a destination's full flag through the source's read and the
crossbar mux to the egress write crosses the die and must close in one
fabric cycle.

OPEN handling
-------------

The port unit captures the seven dwords of the OPEN body in held link-domain
registers and toggles a request to the fabric. The fabric reads the held
body only while the request is open, so the body is a qualified crossing
whose qualifier is the synchronized request toggle. The fabric toggles an
acknowledgement back when the request ends, which frees the holding
registers for the next OPEN.

When the manager forwards an OPEN, the source port unit places the seven
body dwords at the head of its ingress stream, with the OPEN marker set and
the current AWT in bytes 22 and 23, and the crossbar moves them to the
destination's egress buffer like any other dword.

Route lookup
------------

The route table has ``ROUTE_WAYS`` ways of 256 sets. The plan allowed 6 to
10 ways, to be fixed at the first synthesis so that the instance count comes
nearest the planned 33,000. That synthesis gave about 60,000 cells without
buffers at 8 ways, mostly in the port units' registers, so the table has 6
ways (1,536 routed addresses), the lowest count allowed.

Pending requests are taken lowest phy first, one per fabric cycle. A phy has
at most one request open, so none waits more than eleven cycles. A route
table write from the APB takes the same entry slot and has priority over
lookups, so a lookup that enters after the write sees the new entry.

========== ==========================================================================
Stage      Work
========== ==========================================================================
E          Capture the destination address and source phy, or the table write
A          Address register beside the SRAM block. Twelve attached-address compares,
           registered. Per-port summaries of ready phys and link rates
S          SRAM read, address latched at the start of S
R          SRAM read data registered, with nothing between the macro pin and the flop
C          Tag compare and way select, merged with the attached hit, the subtractive
           default and the verdict checks. Result registered
========== ==========================================================================

The result is registered four cycles after E. The route result limit is five
fabric cycles after the destination address enters the fabric domain.

The fabric reset clears the registers that drive the macros' enables on a
clock edge, and the address and data registers, with the E-stage registers
that load them, have no reset. The macro's clock keeps running during the
reset, and an asynchronous clear inside its setup window could latch a
half-cleared address with the write enabled and overwrite another set.

The table index is SAS address bits 7:0 and the tag is bits 63:8. A way's
64-bit word holds the tag in bits 55:0, valid in bit 56 and the destination
port in bits 60:57, with bits 63:61 written as zero. An attached-address hit
wins over the table, the lowest way wins among table hits, and a miss goes
to the subtractive port. The verdict order is given in the interface
document.

Stage C is fixed to one cycle. At the slow corner the macro's clock to
``A_DOUT`` is 5.15 to 5.29 ns, and with 5% OCV up to 5.55 ns. With 0.21 ns of
setup uncertainty and about 0.3 ns of scan-flop setup, about 1.0 ns of the
7.04 ns period is left for the read-data wire and the skew between the macro
clock pin and the read register. The read registers therefore sit at the
macro pins, and the macro clock pin may arrive early but never late against
them.

Connection manager
------------------

The manager holds a state for each phy as a source (idle, in lookup,
waiting, forwarding, partial pathway, connected, closing) and records, for
each phy in a pathway, its partner. The partner map drives the crossbar in
both directions.

**Arbitration.** A request waits for its destination port. Among the waiting
requests for one port the winner has the largest AWT, then the largest
source SAS address, then the lowest source phy number. The last rule is
needed because the phys of one wide port share a SAS address and can carry
equal AWTs. The comparison is pipelined: a registered matrix of pairwise
priorities is kept up to date, and the winner is the request that beats every
other request for the same port. The winner takes the lowest-numbered idle
phy of the port whose link rate is at least the connection rate, so a
3.0 Gbps connection never lands on a 1.5 Gbps phy. A scan compares the
requests that had a usable idle phy when it started and keeps the idle phys
of that moment. A phy freed during the scan goes to the winner only if every
request that can use it was in the scan, so a 3.0 Gbps phy needs a 3.0 Gbps
phy of the port idle at the start. Otherwise a 1.5 Gbps winner could take it
from a waiting 3.0 Gbps request of higher priority that eligibility had not
yet caught up with.

The blockage sweep, which visits one waiting request per cycle, also marks a
request whose port has no phy ready at a usable rate. After two microsecond
ticks without one, the request is answered REJECT_NO_DESTINATION when no phy
of the port is ready, or else REJECT_RATE, as at lookup. A phy that is down
for less than a microsecond, as when it comes back at a new rate, is judged
by the state in which it comes back.

**AWT.** The AWT of a waiting request starts at the value received in the
OPEN and counts once per microsecond, saturating at 7FFFh. A received AWT
above 7FFFh is taken as 7FFFh. The microsecond tick counts 142 fabric cycles
in 3.0 Gbps mode and 71 in 1.5 Gbps mode. Each count is loaded at the tick
before, in the mode of that moment, so across a rate change one count can
take from 0.5 to 2 us.

**Collisions.** A phy that is the destination of a forwarded OPEN can
receive an OPEN from its own device before it answers. The manager compares
the two by AWT and source address. The new OPEN wins only if it is strictly
greater. Its winning ends the forwarded pathway with a backoff to the
pathway's source, a reverse-path backoff when the new OPEN is addressed to
that source. Otherwise the new OPEN loses arbitration and is dropped, and
its ARB_LOST is given only after the forwarded OPEN has been written to
that phy's egress buffer, so the link layer sees them in order. The AWT of
the new OPEN does not count while it waits for the verdict, so the compare
uses the value that it carried. The verdict waits until the phy's egress
buffer is empty, which lasts as long as the forwarded pathway's source
streams.

**Pathway blockage.** Partial pathways can wait on each other in a cycle
across two expanders, for example when two drives' OPENs are forwarded out of
host phys 8 and 11 while host phys 9 and 10 wait for those drives and the
upstream expander waits on all four. The wait-for matrix has a row and a
column for each phy's OPEN:

* A waiting candidate i has a bit (i, j) for each partial pathway j that
  holds a phy of i's destination port.
* A partial pathway j whose outbound phy belongs to port X has a bit (j, k)
  for each waiting candidate k that was received on a phy of port X, because
  the device on port X may be waiting for j.

A phy is held by a partial pathway or by its own waiting request. The
second kind of holder is needed because two drives that open each other in
the same microsecond each wait for a phy that the other's request holds,
and nothing else would ever end that wait. A waiting request becomes a
candidate only once every usable phy of its destination port is so held
and the partial pathway timeout has passed since then. Without this rule, ordinary traffic between a
wide host port and its drives forms a two-node cycle for the few
microseconds before the host accepts, and a healthy OPEN would be rejected.

The transitive closure of the 12x12 matrix is computed by repeated squaring
in a fixed number of fabric cycles. A candidate on a cycle is blocked. Each
reject for pathway blocked restarts the timeout of every other candidate. The
blocked candidate with the lowest pathway recovery priority (pathway blocked
count, then source SAS address, then the higher phy number) is rejected with
pathway blocked. The matrix is taken afresh before the search. If a phy with a bit in that
snapshot changes state during the search, the search gives no reject and
starts again, because an OPEN accepted during the search may have broken
the cycle. Changes to other phys do not cancel it, so unrelated traffic
cannot starve the search.

**Teardown.** A pathway ends on CLOSE from both phys, on BREAK or loss of
the link on either phy, on a reject from the destination, or on a backoff.
After CLOSE the manager waits until both ingress buffers are empty, so that
every dword presented before the event reaches the partner. After BREAK or a
reject it flushes them. The crossbar then stops for the pair, and the final
responses wait until both egress buffers are empty, so that no response
overtakes a dword. Both phys are then free. The ingress buffer of a phy that
is in no pathway is flushed continuously.

For 32 fabric cycles after its pathway ends a phy is quiet: its rx dwords
and events are dropped and it is not chosen as a destination. The quiet time
covers the terminating response's crossing, the link layer's reaction and
the crossing back, so a dword or an ACCEPT of the old pathway that the link
layer presented before it saw the response never reaches a new pathway.
An OPEN that the phy received before its pathway ended (a collision OPEN
that won) is routed only after the quiet time, so that a late BREAK of the
old pathway is dropped and cannot end the new one.

**Acceptance.** A SAS device sends frames only after OPEN_ACCEPT, so the
destination's first dword after the forwarded OPEN counts as its ACCEPT. Its
dwords are forwarded at once, because the ingress buffer has no entry to
spare for a hold. The source's port unit gives OPEN_ACCEPT in the link cycle
in which the first of them leaves on ``tx_dword`` and drops the fabric's own
OPEN_ACCEPT when it follows, so the order holds however the response and
egress synchronizers resolve.
Model checking found each of these cases.

**Rate matching.** The manager sets a pace level for each phy that carries a
1.5 Gbps connection. The port unit paces the phy's tx side only while its
link-side link rate is 3.0 Gbps and the link clock runs on its 3.0 Gbps
source. It then presents a dword on every other link cycle, and the link layer
inserts ALIGN between them. The port takes the source from the link switch's
enable of source a (``u_link_switch`` ``on_a``), registered in the link
domain. That enable changes only while the link clock is stopped, so the
register holds the new mode from the first edge after a restart, two edges
before a level from the fabric would pass its synchronizer. In 1.5 Gbps mode
the link clock is the 1.5 Gbps dword clock, so the top level masks the
synchronized link rates with the fabric's mode (``fabric_on_b``) before the
manager and the route lookup take them in. A phy that keeps ``link_rate`` 1
across a change to 1.5 Gbps mode, because it carries a request or a pathway,
is then neither paced nor offered a 3.0 Gbps connection.

Broadcast
---------

A broadcast received on a phy goes out on every ready phy whose port number
differs from the source's. The statement of work says every other phy, and
the reference's broadcast primitive processor works by expander port, so no
copy goes back into the source's own wide port. Each phy keeps one pending
flag per broadcast type, so broadcasts of one type that arrive while a phy
waits are merged.

Registers
---------

The APB slave runs on ``pclk``. ID, RATE and RATE_STATUS are held there.
Every other register is in the fabric domain and is reached through a
request channel: the held address and data cross as a qualified crossing
behind a request toggle, and the fabric answers with an acknowledgement
toggle and the read data. The APB slave inserts wait states until the
acknowledgement arrives.

Clocks
------

============ ========== ==================== ====================================
Clock        Period     Modes                Reaches
============ ========== ==================== ====================================
``fab_a``    7.042 ns   func3g               Fabric, through the fabric switch
``fab_b``    14.085 ns  func1g5              Fabric, through the fabric switch
``link_a``   13.333 ns  func3g               Link side, through the link switch
``link_b``   26.667 ns  func1g5              Link side, through the link switch
``pclk``     20.000 ns  func3g, func1g5      APB registers and rate sequencer
``tck``      40.000 ns  shift                Every register, through the switches
                                             and the APB test clock mux
============ ========== ==================== ====================================

All six clocks are asynchronous to each other. Each glitch-free switch lets
one source through at a time. A source's enable is a chain of flops on that
source's own clock, and it rises only after the other source's enable has
fallen, so no output pulse is shorter than half the period of the faster
source.

Each switch also carries ``tck``. Its output gate is a three-input OR of the
two gated sources and of ``tck`` gated by ``test_mode``. While ``test_mode``
is high, both source enables are cleared ahead of the clock gates, whose test
enables are tied low, so only ``tck`` passes even while the sources run. A
gate takes the cleared enable only in its source's low phase, so a source
clock must run or be held low in shift. ``pclk`` has no switch, and a test
clock mux selects ``tck`` in its place when ``test_mode`` is high.

The only generated clock is the forwarded ``link_clk_out``, taken from the
root of the link tree at the link switch's output.

Rate change
~~~~~~~~~~~

Firmware writes the RATE bit. The rate sequencer, in the ``pclk`` domain,
then works in three steps, each after the switch has reported completion
through a synchronizer:

1. The link switch stops its old source, so the link side and the link
   layers stop together.
2. The fabric switch changes source completely.
3. The link switch starts its new source.

The fabric therefore switches while no link clock runs, and no link dword
arrives while the fabric is stopped. Going up, the fabric would otherwise
stop for about 63 ns while ``link_b`` writes, and up to 91.6 ns would pass
before the first read, which overfills a four-entry buffer.

Resets
------

``fab_rst_n``, ``link_rst_n`` and ``apb_rst_n`` are asserted asynchronously
and released through a two-stage reset synchronizer in their own domain.
What each does alone is given in the interface document. The combined reset
is asserted only while all three are asserted. It alone clears the rate bit,
the rate sequencer's step and synchronizers, and both switch selections, so
a reset of one domain never moves a switch and a change that has started
always finishes.

Crossing channels
~~~~~~~~~~~~~~~~~

Every crossing channel (elastic buffers, OPEN request and acknowledgement,
events, responses, broadcasts, the APB request channel) is cleared on both
sides by either side's reset. A one-domain reset must not reach the running
domain's logic asynchronously, because a register that changes inside that
domain's setup window can be captured differently by different flops.
Each pair of domains therefore has a channel guard:

* Each side raises an alive flag after its own reset is released, but only
  once the other side has been seen to notice it went down.
* A side uses the channel only while it is alive and sees the other side
  alive. Otherwise it ignores the channel and clears its own channel
  registers on a clock edge.
* Registers that the other domain samples (Gray pointers, toggles, held
  data) are reset asynchronously only by the combined reset. After a
  one-domain reset they keep their value until the other side has stopped
  looking at them, and are then cleared on a clock edge.

A receiver therefore never takes a stale toggle or pointer as new, and the
running domain sees the other domain's reset only through synchronizers.

A phy's link state crosses as two levels formed in the link domain, ready
and ready at 3.0 Gbps, and the fabric takes a phy as 3.0 Gbps only while both
are set. Its two synchronizer bits can resolve in different cycles, and any
mix of old and new bits then shows the phy down or at 1.5 Gbps, never above
its real rate.

Test
----

Full scan with ``sg13g2_sdfrbp_1`` replaces every flop. Sixteen chains of
about equal length are stitched by placement, each within one functional
clock domain, so no lockup latch is needed. No chain ends on the first
stage of a synchronizer. Clock gates are ``sg13g2_slgcp_1`` behind
``ax_clock_gate``, with the test enable on ``test_mode``, except the four
gates of the clock switches, whose test enables are tied low. In shift mode
``tck`` reaches every register through the three trees.

Floorplan
---------

Utilization is the placed standard-cell and macro area over the core area at
the floorplan, after scan replacement, counting every flop as
``sg13g2_sdfrbp_1`` (68.9 um2). It starts at 47%, with an aspect ratio of
about 1.3:1 and a 20 um margin for the ring. The floorplan script computes
the outline from the synthesized netlist.

============================== ===================================================================
Region                         Place
============================== ===================================================================
SRAM block                     North-west corner, flush with the north and west core edges. Two
                               columns of three macros (``ROUTE_WAYS`` = 6) with a 100 um spine
                               between them. Rows are paired back to back (R0 over MX), so each
                               pair faces one 100 um pin channel. The third row (R0) stands 8 um
                               below the pair, twice the keep-out, because abutting rows break
                               the kit's Metal2 and N-well spacing, and faces the logic below.
Way logic                      Read registers and tag compares in the pin channels, address and
                               way select in the spine
Port units 0 to 7              South band, in phy order west to east under their pins
Port units 8 to 11             East band, south to north under their pins
Crossbar                       One output stage at each port unit, beside its egress buffer
Route entry, manager           Centre of the logic region, between the spine and the corner of
                               the band
Registers, clock switches      West, below the SRAM block, beside the APB and clock pins
============================== ===================================================================

Phys 0 to 7 have their pins on the south edge and phys 8 to 11 on the east
edge. The SRAM block covers the upper west edge, so every west pin lies
below it. From south to north they are the link clock pair,
``link_clk_out`` and ``link_rst_n``, then the fabric clock pair and
``fab_rst_n``, then ``pclk``, ``apb_rst_n``, the APB, ``tck`` and the test
pins. Signals route on Metal1 to Metal5. The macros block Metal1 to Metal4,
so over them only Metal5 is free, and vertical traffic uses the spine and
the region east of the SRAM block.

Clock trees
-----------

Each switch sits beside its pin pair, so both sources share everything
after the switch and one insertion limit serves both modes. The fabric and
link trees run from a trunk to leaf clusters of at most eight sinks, the
Liberty fanout limit, and their nets are routed like any other signal. The insertion delay from the block's
clock port through the switch is at most 2.7 ns and the skew at most 0.6 ns,
in both modes. A rough budget to the farthest link sink is 0.5 ns to and
through the switches, 0.7 ns for about 2.8 mm of trunk, 1.0 ns for four leaf
levels and 0.2 ns for a clock gate, about 2.4 ns. Registers on port paths
lie within 0.3 ns of their clock's mean arrival. The ``pclk`` tree is built
to the same insertion as the fabric and link trees, so that in shift mode
each chain end lies near ``tck``'s mean arrival.

Each switch's own registers are clocked from its source port through one
buffer, and its clock gate directly from the port. In func1g5 the
sequencer's synchronizer of the fabric switch's ``on_b`` state is clocked
by ``fab_b`` through the whole fabric tree while the switch launches it
from ``fab_b`` at the port, so the path needs about 2 ns of hold delay at
the slow corner. Five delay gates sit in front of the synchronizer's first
stage for that reason. In func3g the same path is a bounded crossing.

The link layers are clocked from ``link_clk_out``, which leaves the block
earlier than the block's own link registers are clocked. The link layers'
tree after ``link_clk_out`` must add the difference between the mean
arrival at the block's link port registers and the arrival at
``link_clk_out``, so that both sides of the interface are clocked at the
same time. The integration notes give that figure for each corner once the
tree is built.

Power grid
----------

The grid has Metal1 rails and vertical TopMetal1 stripes, with the block's
supply pins on TopMetal1. TopMetal2 belongs to the chip. The macros' Metal4
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) are crossed by horizontal
Metal5 stripes of a macro grid, pitched to leave Metal5 signal tracks over
the macros, and Metal5 also carries the ring. Metal5 stripes across the
logic were tried first, but each left the Metal1 rails near it without a via
stack to TopMetal1, and the rows in the spine could not be joined at all, so
the logic's rails reach TopMetal1 directly. The static drop limit is 3% per rail, fed at
the chip's TopMetal2 strap crossings that the integration notes assume.

Budgets
-------

================== ============================================= ===============
Item               Plan                                          Limit
================== ============================================= ===============
Cells              About 65,000 after synthesis                  66,000
Registers          About 14,000
Die                2354.88 x 1825.74 um, frozen with the RTL     4,300,000 um2
Utilization        47% at the floorplan
Route result       4 fabric cycles after E                       5
SRAM read path     About 1.0 ns of 7.04 ns for wire and skew
Insertion delay    About 2.4 ns                                  2.7 ns
Clock skew                                                       0.6 ns
Throughput         3,600 MB/s each way at 75 MHz                 3,600 MB/s
================== ============================================= ===============

Size
~~~~

The statement of work estimated about 33,000 cells and 10,000 registers.
Synthesis of the frozen RTL (commit 857ca1d, ``ROUTE_WAYS`` = 6) gives
65,292 standard cells, 14,077 of them registers, beside the six SRAM
macros, so the plan is corrected to about 65,000 cells and 14,000
registers. The synthesized netlist is flat and names its logic cells by
number alone, so the split by unit is taken from the report that
``flow/synth.tcl`` writes before it flattens the design
(``synth_units.txt``), in the build of the final layout
(``runs/route_5.rst``). The report counts 18 cells fewer than the netlist,
because the tie cells and input buffers are added after flattening. The
totals agree with sign-off's size check (``runs/signoff_3.rst``).

========================================== ========= ==========
Unit                                       Cells     Registers
========================================== ========= ==========
Port units, 12 of 2,292 to 2,316 cells     27,654    9,936
Connection manager                         15,581    1,846
Crossbar                                   8,970     0
Route lookup, without the macros           7,273     1,076
APB and fabric registers                   3,520     1,091
Broadcast                                  2,069     48
Clocking, resets and channel guards        204       80
Top level, tie cells and input buffers     21        0
Total                                      65,292    14,077
========================================== ========= ==========

Each port unit holds 828 registers. The contents that the plan fixes
account for 558 of them: the seven dwords of the OPEN body (224), the
ingress and egress buffers of four entries (132 and 136, because the egress
entry carries the OPEN marker) and the rx and tx registers (33 each). The
rest belong to the event, response and broadcast channels with their
pointers and synchronizers, the forwarding state and the pacing. The twelve
port units alone therefore hold almost the 10,000 registers of the first
estimate, and with their logic they make up 27,654 cells, 42% of the block.
The route table has six ways, the lowest count allowed.

Outline
~~~~~~~

The outline was sized from this netlist and is frozen with the RTL.
``flow/floorplan.py`` keeps it instead of sizing it again, so a change of a
few cells moves the utilization and not the die. The script stops on a
netlist whose utilization lies more than three points from 47%. On the
netlist of the final layout it prints::

   floorplan: 60223 cells (14077 flops as sg13g2_sdfrbp_1), 5069 synthesis buffers left out
   floorplan: cell area 1377341 um2, 6 macros 559083 um2
   floorplan: core 2314.56 x 1780.38 um, utilization 47.0%

The 1,936,424 um2 of cells and macros need 4,120,051 um2 of core at 47%. At
1.3:1 the core is 1780.2 um high, which is rounded to 471 rows of 3.78 um
(1780.38 um), and 1.3 times that, 2314.49 um, is rounded to 4,822 sites of
0.48 um (2314.56 um). The 20 um margin for the ring becomes 20.16 um
(42 sites) at the sides and 22.68 um (six rows) at the top and bottom.

=============== =============================================== =================
Item            Value                                           Limit
=============== =============================================== =================
Die             2354.88 x 1825.74 um, 4,299,399 um2             4,300,000 um2
Core            2314.56 x 1780.38 um, lower left at (20.16,
                22.68) um
Utilization     47.0%
Aspect ratio    1.30
Macro block     1668.96 x 464.34 um in the north-west corner
=============== =============================================== =================

The die limit is the goal ``die_area_um2`` in
``signoff/ammer_xbar.limits.toml``, which sign-off checks on every run.
