Mutant survivors on the frozen RTL
==================================

The mutant check on the frozen RTL (857ca1d) left four survivors of 30 in
the general group and three of 20 in the control group. These runs were
made with ``signoff run signoff/ammer_xbar.toml --only ... -j 4``, each with
its own output folder::

   PASS  mutants      2 of 2 items passed, 490 s
     note: survivor 8 (all): rtl/ax_cm_blockage.sv:231: u_manager.u_blockage.search_state[0] stuck at 0 in 'if (|candidate && (changed || !snap_fresh)) begin', in the logic of u_manager.u_blockage.snap_fresh
     note: survivor 21 (all): rtl/ax_async_fifo.sv:108: '~wr_full' stuck at 1, in the logic of g_port[3].u_port.u_bcast_out.write
     note: survivor 98 (control): rtl/ax_cm_blockage.sv:231: '|candidate && (changed || !snap_fresh)' inverted as the condition of 'if (|candidate && (changed || !snap_fresh)) begin', in the logic of u_manager.u_blockage.row_q

Cause
-----

No run let a blockage search be cut short while a candidate stayed
blocked. Mutant 98 keeps the row counter of the cut search, so the next
search starts part way down the matrix and keeps the old rows above it.
When the cut came from the pathway that closes the cycle, the old rows
hold no cycle, the search ends clean and nothing starts another, so the
blocked request waits for ever.

Survivors 8, 21 and 26 change no output under any input sequence, and the
proof left them undecided only for lack of time:

* 8 lets the idle branch write ``snap_fresh`` during BUILD as well. BUILD
  is entered only with ``snap_fresh`` set, and the stale override that
  clears it also leaves BUILD, so the branch writes the value that the
  flag already holds.
* 21 drops the full term from the broadcast buffer's write. A send needs
  ``bcast_send_ready``, which is registered from at most two entries in
  use, so at most three are in use when the send lands. The other full
  term, the inactive write side, falls in the cycle in which
  ``fab_clear_q`` rises, and the clear wins over the write. After a fabric
  reset the same reset holds ``bcast_send_ready`` low.
* 26 drops the withdrawn request from the ROUTE exit. In ROUTE the request
  flag falls only with the port's active flag, at the same edge as
  ``link_up_q``, and the link-down term beside it then sends the phy to
  idle.

Survivor 25 needs a dword presented before the link layer has seen
ARB_WON, which the interface leaves open. Of the other control survivors,
95 writes an attached address one fabric cycle after the access is
performed, well before its answer reaches the APB. 105 lets the crossbar
move one more dword after a BREAK or reject, and the interface gives no
cycle bound on which dwords in flight are discarded.

Fix
---

The blockage run now ends with four rounds in which a cycle forms while a
search runs. Phys 10 and 11 are taken down and phy 8 carries a connection,
while drive 0 opens the host and host phy 9 opens drive 0. A forward from
drive 6 to drive 7 then starts a search, and the connection on phy 8 is
closed into it, 6 link cycles later in each round, so that drive 0 takes
phy 8 at a different step of the search. The run expects drive 0 on phy 8
and REJECT_PATHWAY_BLOCKED for phy 9 within PPT plus 2 us of drive 0's
ARB_WON. The four rounds cut the search in its closure passes, 70, 134,
212 and 296 ns after they start, and each round alone fails mutant 98.

The broadcast run now also sends a broadcast on every phy in each of 16
link cycles, with the types rotating, which takes the outgoing broadcast
buffers to their send limit. Every type must go out on every phy of
another port. The step passes with mutant 21, as the reasoning above
expects.

Results
-------

============================== =================== ===================
Figure                         Before              After
============================== =================== ===================
Runs                           10                  10
Simulated time of blockage     43 us               65 us
Simulated time of broadcasts   29 us               31 us
Run time of the ten runs       4.1 s               4.4 s
Bench check time               35 s                36 s
Mutants, all                   26 of 30            26 of 30
Survivors, all                 8, 21, 25, 26       8, 21, 25, 26
Mutants, control               17 of 20            18 of 20
Survivors, control             95, 98, 105         95, 105
Line coverage                  99.04% (1,345)      99.26% (1,348)
Branch coverage                98.59% (490)        98.79% (491)
============================== =================== ===================

Run times are the best of three on a shared machine. The coverage before
is from ``function_2``, and both counts are of 1,358 lines and 497
branches.

Open
----

The general group still meets its bar of 26 with no margin, and three of
its four survivors cannot be caught by any bench. The interface says that
a waiting holder is a node whose bits are those of a waiting request,
which can be read as giving drive 0 a bit before it is a candidate. The
RTL gives bits to candidates only, as the specification's candidate rule
requires, so the run does not check whether phy 9 is rejected before
drive 0 takes phy 8.

A second draw (``--seed 2``) with this bench catches 25 of 30 in the
general group, one below its bar, and 14 of 20 in the control group. Its
general survivors are 9 and 18 (clock pins inverted), 24 and 27 (a
synchronizer stage and an acknowledge toggle without reset) and 28 (the
AWT count in LOOKUP). The sign-off check uses the default draw.
