AMMER-XBAR interface
====================

This document gives every port and register of ``ammer_xbar`` and the
behaviour that you can see at them. It is written so that you can build a
testbench or a link layer from it alone. Protocol terms follow the SAS
architecture reference (expander model and expander interface details).

Parameters
----------

============== ======= ===========================================================
Parameter      Default Meaning
============== ======= ===========================================================
``ROUTE_WAYS`` 6       Ways of the route table (6 to 10), one 256x64 SRAM per way
============== ======= ===========================================================

Clock, reset and test ports
---------------------------

================ ===== ==== =================================================================
Port             Dir   Bits Description
================ ===== ==== =================================================================
``fab_a``        in    1    Fabric clock for 3.0 Gbps, 142 MHz
``fab_b``        in    1    Fabric clock for 1.5 Gbps, 71 MHz
``link_a``       in    1    Link dword clock for 3.0 Gbps, 75 MHz
``link_b``       in    1    Link dword clock for 1.5 Gbps, 37.5 MHz
``pclk``         in    1    APB clock, 50 MHz
``tck``          in    1    Scan clock, 25 MHz
``link_clk_out`` out   1    Muxed link clock, forwarded to the link layers
``fab_rst_n``    in    1    Fabric reset, active low, asynchronous assertion
``link_rst_n``   in    1    Link reset, active low, asynchronous assertion
``apb_rst_n``    in    1    APB reset, active low, asynchronous assertion
``test_mode``    in    1    Selects ``tck`` on every register and bypasses clock gates
``scan_en``      in    1    Scan shift enable
``scan_in``      in    16   Scan chain inputs
``scan_out``     out   16   Scan chain outputs (tied low in the RTL, stitched by the flow)
================ ===== ==== =================================================================

All six clocks are asynchronous to each other. Every phy port below is
synchronous to the muxed link clock, which leaves the block on
``link_clk_out``. You must clock the link layers from ``link_clk_out`` so
that both sides of the link interface stop and restart together when the rate
changes. Ports sample on the rising edge.

Link ports (per phy)
--------------------

Each phy N (0 to 11) has the ports below, named ``phyN_`` followed by the
name in the table (``phy0_rx_dword``, ``phy11_resp`` and so on).

==================== ===== ==== ==========================================================
Name                 Dir   Bits Description
==================== ===== ==== ==========================================================
``rx_dword``         in    33   Dword from the link layer, bit 32 is the primitive flag
``rx_valid``         in    1    ``rx_dword`` holds a dword in this cycle
``rx_open``          in    1    The dword is part of an OPEN address frame body
``event``            in    3    Pathway event from the link layer, one cycle per event
``link_ready``       in    1    The phy is up and may carry connections
``link_rate``        in    1    Negotiated link rate, 1 for 3.0 Gbps, 0 for 1.5 Gbps
``bcast_in_valid``   in    1    A broadcast primitive was received, one cycle
``bcast_in_type``    in    2    Its type
``tx_dword``         out   33   Dword to the link layer
``tx_valid``         out   1    ``tx_dword`` holds a dword in this cycle
``tx_open``          out   1    The dword is part of a forwarded OPEN address frame body
``resp_valid``       out   1    ``resp`` holds a response in this cycle
``resp``             out   4    Response code
``bcast_out_valid``  out   1    Transmit a broadcast primitive, one cycle
``bcast_out_type``   out   2    Its type
==================== ===== ==== ==========================================================

Outputs are registered. While ``tx_valid`` is low, ``tx_dword`` and
``tx_open`` are 0. While ``resp_valid`` is low, ``resp`` is 0, and while
``bcast_out_valid`` is low, ``bcast_out_type`` is 0.

``link_ready`` and ``link_rate`` are static while the phy carries a request or
a pathway. On an idle phy they may change on the same edge or in either order.
``link_rate`` counts only while ``link_ready`` is set, and while a change
crosses into the fabric the block sees a phy at its old state, at its new one,
or down or at 1.5 Gbps for a moment, but never above its real rate. In 1.5
Gbps mode the block takes every phy as 1.5 Gbps, whatever ``link_rate`` says.
A phy whose ``link_ready`` is low is not chosen as a destination, its attached
address never matches, and its inputs are ignored. A phy whose ``link_ready``
fell less than 9 link cycles before the source receives ARB_WON can still be
chosen, and its pathway then ends with CLOSED to both phys.

Events (``event``)
~~~~~~~~~~~~~~~~~~

===== ========== ==================================================================
Code  Name       Meaning
===== ========== ==================================================================
0     none
1     ACCEPT     The attached device answered the forwarded OPEN with OPEN_ACCEPT
2     REJECT     The attached device answered the forwarded OPEN with OPEN_REJECT
3     CLOSE      CLOSE was exchanged on this phy's side of the connection
4     BREAK      The pathway is broken on this phy (BREAK, or loss of the link)
5-7   reserved   Ignored
===== ========== ==================================================================

A phy gives ACCEPT or REJECT only as the destination of a forwarded OPEN, and
CLOSE or BREAK only while it is in a pathway. A source gives CLOSE only after
OPEN_ACCEPT. A phy gives no event in the link cycle before an ACCEPT. It gives
at most one event of each kind for one pathway. An event is given in the same
link cycle as the last dword that it follows (the CLOSE primitive, for
example), or later. After CLOSE, every dword that was presented in or before
that cycle is delivered ahead of the teardown. BREAK and REJECT end the
pathway without a drain. A dword of the pathway that either phy presents one
or more link cycles before a BREAK, or that the source presents that long
before a REJECT, is always delivered, or two or more in a paced connection
(see Rate matching). One presented three or more link cycles after the cycle
of the BREAK or REJECT is never delivered. A dword presented in between may be
delivered or discarded, and you must not rely on how many of them cross. The
event and the dwords reach the fabric through separate synchronizers, so the
last dword that crosses depends on the phase of the clocks and changes by one
from one pathway to the next. Dwords presented on a phy that is in no pathway
are discarded too.

Responses (``resp``)
~~~~~~~~~~~~~~~~~~~~

====== ======================== ===================================================================
Code   Name                     Given to, and when
====== ======================== ===================================================================
1      ARB_WON                  Source. The OPEN was forwarded on a destination phy (partial pathway)
2      ARB_LOST                 A phy that received an OPEN while a forwarded OPEN of higher priority
                                was going out on it. Its own request is dropped
3      REJECT_NO_DESTINATION    Source. No route, a miss from a phy of the subtractive port, or no
                                ready phy left in the destination port while the request waits
4      REJECT_BAD_DESTINATION   Source. The route leads back to the source's own port
5      REJECT_RATE              Source. No ready phy of the destination port supports the connection
                                rate, at lookup or while the request waits
6      REJECT_PATHWAY_BLOCKED   Source. The OPEN was chosen to break a pathway blockage
7      BACKOFF_RETRY            Source. An OPEN of higher priority arrived on the destination phy
8      BACKOFF_REVERSE_PATH     Source. As 7, and that OPEN is addressed to this source
9      OPEN_ACCEPT              Source. The destination accepted; the connection is open
10     OPEN_REJECT              Source. The destination rejected; the pathway is closed
11     CLOSED                   Source or destination. The pathway or connection has ended
12     ABORTED                  Any phy with a request or pathway that a fabric reset ended
13-15  reserved
====== ======================== ===================================================================

A request ends with exactly one terminating response to its source: a reject
(3 to 6), ARB_LOST, a backoff (7, 8), OPEN_REJECT, CLOSED or ABORTED. The
destination phy of a pathway receives CLOSED (or ABORTED) when that pathway
ends, whatever the reason. Responses and tx dwords of one phy reach the link
layer in the order in which the block issued them. A terminating response is
given only after every dword of the pathway that is still to be delivered to
that phy has left on ``tx_dword``, and ARB_LOST only after the forwarded OPEN
that caused it has left on ``tx_dword``. OPEN_ACCEPT reaches the
source no later than the first dword that the destination presented after the
forwarded OPEN, and may come in the same link cycle. A pathway that ends
before its forwarded OPEN has left gives the destination CLOSED after whatever
part of the OPEN went out. A link layer that saw none of that OPEN takes a
CLOSED that comes while it has no request, or before its own request has
received ARB_WON, as the end of such a pathway, because a source always
receives ARB_WON before CLOSED.

After its terminating response a phy is idle, and its link layer may present a
new OPEN in the next cycle. Once the link layer has seen the terminating
response it presents nothing more of the old pathway. For a quiet time of 32
fabric cycles after a phy's pathway ends, the block drops rx dwords and events
on that phy and does not choose it as a destination, so that nothing of the
old pathway can reach a new one. The quiet time starts when the block issues
the phy's terminating response, or CLOSED to the destination. An OPEN is still
taken during the quiet time, and a new OPEN ends it. An OPEN that the phy
presented before its pathway ended (a collision) is routed only after the
quiet time, so a late BREAK of the old pathway never ends the new one.

Connection sequence
~~~~~~~~~~~~~~~~~~~

1. The link layer of the source phy presents the seven dwords of the OPEN
   address frame body (28 bytes, SOAF and CRC removed) with ``rx_valid`` and
   ``rx_open`` high, in consecutive link cycles. Byte 0 of the frame is in
   bits 31:24 of the first dword, and bit 32 is 0. The request is made when
   the seventh dword has been taken. A phy presents a new OPEN only while it
   has no request and no pathway, or while it is the destination of a
   forwarded OPEN that it has not answered (a collision).
2. The block routes the destination SAS address, arbitrates, and either
   answers with a reject (3 to 5) or waits until a usable phy of the
   destination port is idle. A waiting request can still be rejected when
   its destination port loses its usable phys (see Route lookup).
3. When it wins, the source receives ARB_WON and the seven dwords of the body
   go out on the destination phy with ``tx_valid`` and ``tx_open`` high. The
   arbitration wait time field (bytes 22 and 23) holds the current AWT. Every
   other field is as received.
4. From ARB_WON until the pathway ends, every dword presented on either phy
   is forwarded to the other in order, with one limit on the source. A
   source must present no dword in the link cycle in which it receives
   ARB_WON or in the two link cycles after it, because the ingress buffer
   has no entry to spare while the forwarded OPEN goes out, and a write to
   a full ingress buffer is lost. A link layer that presents nothing before
   OPEN_ACCEPT always meets this limit. The limit is measured at the 3.0
   Gbps clocks (``make arb-stream``), and a deeper ingress buffer that
   removes it is not built into this layout.
5. The destination's link layer reports ACCEPT or REJECT. A dword that it
   presents after the forwarded OPEN counts as ACCEPT, and an ACCEPT given
   after that dword is ignored. A destination must not report REJECT once
   it has presented a dword. The source then receives OPEN_ACCEPT, or
   OPEN_REJECT followed by nothing (the destination receives CLOSED).
6. The connection ends when both phys have reported CLOSE, or either has
   reported BREAK. Both then receive CLOSED.

OPEN address frame fields used
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======= ================ ===============================================================
Bytes   Field            Use
======= ================ ===============================================================
1       connection rate  Bits 3:0. 8h is 1.5 Gbps and 9h is 3.0 Gbps. Any other value
                         is answered with REJECT_RATE
4-11    destination      Route lookup. Byte 4 is the most significant
12-19   source           Arbitration, backoff and pathway recovery
21      pathway blocked  Pathway recovery priority
22-23   AWT              Arbitration priority, replaced by the current AWT when forwarded
======= ================ ===============================================================

Route lookup
~~~~~~~~~~~~

The destination address is compared first with the attached address of each
phy whose ``ATTACHED_VALID`` bit and ``link_ready`` are set. A match gives
that phy's port number. Otherwise, while ``ROUTE_CTRL.enable`` is set, the
route table is read at set index = address bits 7:0. Each way holds a 64-bit
entry: tag (address bits 63:8) in bits 55:0, valid in bit 56, destination
port in bits 60:57 and zeros in bits 63:61. The lowest way whose entry is
valid and whose tag matches gives the port. Otherwise the request goes to the
subtractive port, if ``ROUTE_CTRL.subtractive_enable`` is set.

The result is then checked in this order, and the first rule that applies
decides:

1. No port found, or a miss from a phy of the subtractive port:
   REJECT_NO_DESTINATION.
2. The port found is the source's own port: REJECT_BAD_DESTINATION.
3. No phy of that port has ``link_ready`` set: REJECT_NO_DESTINATION.
4. Connection rate not 8h or 9h, or above the link rate of every ready phy of
   the port: REJECT_RATE.

Otherwise the request waits for arbitration. Rules 3 and 4 are applied
again while it waits. Once no phy of the port has been ready at a rate
usable for the request for 1 to 2 us, the request receives
REJECT_NO_DESTINATION if no phy of the port has ``link_ready`` set, or else
REJECT_RATE. Across a rate change this can take from 0.5 to 3 us. A phy
that is down for less than 1 us, as when it comes back at a new rate, is
judged by the state in which it comes back.

Arbitration
~~~~~~~~~~~

A phy is usable for a request when it belongs to the destination port, has
``link_ready`` set, has a link rate at least the connection rate, and is
idle (no request of its own, no pathway). Waiting requests are served in
priority order, and each takes the lowest-numbered idle phy that is usable
for it. Priority goes to the largest AWT, then the largest source SAS
address, then the lowest source phy number. An arbitration compares the
requests that had a usable idle phy when it started. A 3.0 Gbps phy that
becomes idle during an arbitration that started with no 3.0 Gbps phy of the
port idle is left for the next arbitration. The AWT of a waiting request
starts at the received value and counts one per microsecond of waiting,
saturating at 7FFFh. A received AWT above 7FFFh is taken as 7FFFh. Across a
rate change one count can take from 0.5 to 2 us.

Collisions on a destination phy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If a phy that is the destination of a forwarded, not yet accepted OPEN (i)
receives an OPEN of its own (k), the two are compared by AWT and then source
SAS address. The AWT of i is the value with which it was forwarded, and the
AWT of k is the value it carries. If k is strictly greater, pathway i ends:
its source receives BACKOFF_REVERSE_PATH when k's destination address equals
i's source address, else BACKOFF_RETRY, and the phy receives CLOSED. k then
proceeds as a new request. Otherwise the phy receives ARB_LOST and k is
dropped. After presenting k, the link layer waits for the block's verdict
(ARB_LOST, or CLOSED for the forwarded pathway) before it answers i. The
verdict comes once the forwarded OPEN and every dword forwarded to the phy
so far have left on ``tx_dword``, so it waits for as long as the source of i
streams. A BREAK
before the verdict ends pathway i with CLOSED, and k goes on as a new request.
If the verdict was taken first, k gets ARB_LOST. An OPEN received on the
destination of an accepted connection is held until that connection ends.

Pathway blockage
~~~~~~~~~~~~~~~~

A phy is held by a partial pathway (forwarded, not yet accepted) or by a
waiting request that it received itself. A waiting request becomes a candidate
once every usable phy of its destination port is so held and the partial
pathway timeout (``PPT``) has passed. Here a usable phy is one of the port,
ready and fast enough, held or not. The timeout counts whole microseconds, so
a request becomes a candidate between PPT and PPT + 1 us after its port is
held. Without the second kind of holder, two requests that wait for each
other's phy (drive 0 opening drive 1 while drive 1 opens drive 0) would wait
for ever. The wait-for matrix has a bit (i, j) for a waiting candidate i and a
holder j of a phy of i's destination port, and a bit (j, k) for a partial
pathway j whose outbound phy belongs to the port that received the waiting
candidate k. A waiting holder has bits only once it is a candidate itself, and
a request that becomes a candidate during a search waits for the next one. A
cycle through the matrix is a blockage. The candidate on a cycle with the
lowest pathway recovery priority (pathway blocked count, then source SAS
address, then the higher phy number) receives REJECT_PATHWAY_BLOCKED. One
request is rejected per search, the lowest among the candidates on any cycle.
Every reject for pathway blocked restarts the timeout of every other
candidate, so the devices get a whole timeout to recover before the next
reject. A search during which a phy with a bit in its matrix changed state (an
accept, a reject, a teardown) gives no reject and starts again, so an OPEN
that is accepted during the search never causes one. A reject can still reach
the source up to 9 link cycles after an ACCEPT that broke the cycle.

Rate matching
~~~~~~~~~~~~~

In 3.0 Gbps mode, a connection at 1.5 Gbps on a phy whose link rate is 3.0
Gbps presents a tx dword on every other link cycle, with ``tx_valid`` low in
between. The link layer inserts ALIGN there. The forwarded OPEN is paced like
the dwords after it. The link layer presents rx dwords of such a connection at
most every other cycle.

Broadcasts
~~~~~~~~~~

A broadcast received on phy N goes out on every ready phy whose port number
differs from phy N's. A phy counts as ready as the fabric sees ``link_ready``,
up to 3 link cycles after it changes. Broadcasts of one type that are waiting
for one phy are merged, so a phy sends each type at most once for any number
received while it waits. Broadcasts are independent of pathways and are sent
during a connection too.

APB registers
-------------

The APB slave follows AMBA APB with ``apb_ready`` and ``apb_slverr``.
``apb_addr`` has 12 bits and data is 32 bits. Registers marked *pclk* answer
without wait states, except in the first four ``pclk`` cycles after
``apb_rst_n`` is released, when an access waits until the slave leaves reset.
Registers marked *fabric* are held in the fabric domain, so an access waits
until the fabric has performed it. From 4 ``pclk`` cycles after ``fab_rst_n``
is asserted until the fabric leaves reset, an access to a fabric register ends
without wait states with ``apb_slverr``. An access that a fabric reset cuts
off ends with ``apb_slverr``, and a write is answered without error only after
the fabric has performed it. An unmapped address ends with ``apb_slverr``
after the round trip to the fabric. ``apb_addr[1:0]`` is ignored. Writes to ID
and RATE_STATUS are ignored without error, and a read of TABLE_CMD returns 0.
Bits not listed read as 0 and ignore writes. For up to 8 ``pclk`` cycles after
a fabric or APB reset ends, the channel to the fabric is still closed and a
fabric register access ends with ``apb_slverr``. An access that a reset cut
off may still have been performed by the fabric, so firmware must repeat it.

====== ================= ====== ====== ========= ===================================================
Offset Name              Domain Access Reset     Fields
====== ================= ====== ====== ========= ===================================================
000h   ID                pclk   RO     41580001h
004h   RATE              pclk   RW     0         Bit 0: 1 selects 1.5 Gbps (``fab_b``, ``link_b``)
008h   RATE_STATUS       pclk   RO     -         Bit 0 busy, bit 1 fabric on b, bit 2 link on b,
                                                 bit 3 link clock running
010h   ROUTE_CTRL        fabric RW     0         Bit 0 enable, bit 1 subtractive_enable,
                                                 bits 7:4 subtractive port
014h   PPT               fabric RW     7         Bits 3:0 partial pathway timeout in microseconds
040h+  PORT_MAP[N]       fabric RW     N         Bits 3:0 port number of phy N, at 040h + 4N
080h+  ATTACHED_LO[N]    fabric RW     0         Attached SAS address bits 31:0, at 080h + 8N
084h+  ATTACHED_HI[N]    fabric RW     0         Attached SAS address bits 63:32, at 084h + 8N
0E0h   ATTACHED_VALID    fabric RW     0         Bit N: attached address of phy N is valid
100h   TABLE_DATA_LO     fabric RW     0         Route entry bits 31:0
104h   TABLE_DATA_HI     fabric RW     0         Route entry bits 63:32
108h   TABLE_CMD         fabric WO     -         Bits 7:0 set, bits 11:8 way. A write stores
                                                 TABLE_DATA in that entry
====== ================= ====== ====== ========= ===================================================

A write to RATE that changes the selection starts the rate change. Busy is set
from the answer of the write that starts a change. A write to RATE while
RATE_STATUS.busy is set is ignored and ends with ``apb_slverr``. A TABLE_CMD
write to a way at or above ``ROUTE_WAYS`` ends with ``apb_slverr``. The route
table has no reset and comes up unknown, so you must write every entry before
you set ROUTE_CTRL.enable. Change PORT_MAP, ATTACHED and ROUTE_CTRL only while
the phys concerned are idle. An attached address takes two writes, and a
lookup between them compares the half-written address. To change the address
of a phy that other phys may still open, clear its ATTACHED_VALID bit, write
ATTACHED_LO and ATTACHED_HI, and then set the bit again.

Ordering on shared resources
----------------------------

===================================================== ==========================================
Case                                                  Outcome
===================================================== ==========================================
Two OPENs for one port complete in the same cycle     Both are routed, one per fabric cycle, the
                                                      lower phy first. Arbitration then decides
                                                      by AWT, source address and phy number
A table write and a lookup of the same set            They are taken in the order in which they
                                                      reach the lookup. A lookup that enters
                                                      after the write has completed sees the new
                                                      entry. Within one fabric cycle the order
                                                      is free
An ATTACHED or ATTACHED_VALID write and a lookup      A lookup of an OPEN whose last dword is
                                                      presented after the write has been
                                                      answered sees the new value. A lookup
                                                      while the write is in progress sees the
                                                      old or the new value, never half of one
                                                      write. That order is free, because the
                                                      write and the OPEN reach the fabric
                                                      through separate synchronizers
Two host phys with equal AWT and source address       The lower phy number wins
A broadcast during a connection                       The broadcast is sent on every phy of
                                                      another port, the connection's phys too.
                                                      Dwords of the connection are not affected
An OPEN on a phy whose forwarded OPEN is pending      As in Collisions on a destination phy
===================================================== ==========================================

Rate change
-----------

Writing RATE starts three steps, each after the previous one has finished.
The link switch stops its old source, so ``link_clk_out`` stops low. The
fabric switch then changes source completely. The link switch finally starts
its new source. No switch output pulse is shorter than half the period of
the faster source.

While all three resets are asserted both switches are off, and
``link_clk_out`` stays low. After that reset, RATE_STATUS.busy stays set
until the link clock runs on source a, and a write to RATE is refused until
then. You should keep the links idle or accept that dwords are
only delayed, never lost or repeated, while the link clock is stopped.

Resets
------

Each reset is asserted asynchronously and released synchronously in its own
domain. A reset of one domain alone has the effects below. A port accepts no
transfer while the logic behind it is in reset. The link ports take
transfers again 6 to 7 link cycles after the later of ``link_rst_n`` and
``fab_rst_n`` is released, and an OPEN whose first dword comes earlier is
dropped whole.

=============== ==============================================================================
Reset           Effect
=============== ==============================================================================
``fab_rst_n``   Every request and pathway ends. Each phy that had one receives ABORTED once the
                fabric is released. While ``link_rst_n`` is asserted too, no ABORTED is given.
                Elastic buffers are flushed. Dwords already in an egress buffer can still
                leave for up to 4 link cycles after ``fab_rst_n`` is asserted. Fabric
                registers return to their reset values. The route table keeps its contents.
                A TABLE_CMD write that the reset cuts off leaves its own entry old or new,
                and no other entry changes, so you must write that entry again.
                While the fabric is in reset, rx dwords, OPENs, events and broadcasts are
                dropped
``link_rst_n``  Every request and pathway ends without a response. Elastic buffers and crossing
                channels are flushed on both sides. Fabric registers keep their values
``apb_rst_n``   The APB slave and its channel to the fabric are cleared. The rate selection and a
                rate change in progress are kept, so a change that has started always finishes
All three       Everything above, and the rate selection returns to 3.0 Gbps (sources a)
=============== ==============================================================================
