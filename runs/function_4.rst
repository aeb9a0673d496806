Mutant survivors after the blockage and broadcast cases
=======================================================

The mutant check on the frozen RTL (857ca1d) with the bench of
``function_3`` left four survivors of 30 in the general group and two of 20
in the control group. Both runs below were made with
``signoff run signoff/ammer_xbar.toml --only bench,mutants -j 3`` into one
output folder, the second after the bench change::

   PASS  mutants      2 of 2 items passed, 594 s
     all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
     control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

   PASS  mutants      2 of 2 items passed, 572 s
     all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
     control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Forward start (survivor 25)
---------------------------

The mutant drops ``forward_start`` from the head-present term of port 4.
The manager lifts the source's ingress flush in the cycle in which the
forward starts, and the crossbar map of the pair is already set then. A
dword that reaches the empty ingress buffer in exactly that cycle is
therefore offered to the crossbar, and with the mutant the destination sees
it ahead of the seven OPEN dwords. The dword was presented before the link
layer had seen ARB_WON. The interface leaves open whether such a dword is
discarded or forwarded, but the forwarded OPEN must come first, because the
destination has no pathway before it. No run presented a dword while a
request waited.

The fields run now has a step in which every source presents a dword in
each link cycle from its OPEN until it sees ARB_WON. The bench accepts each
of these dwords either flushed or delivered after the OPEN, in order, and
fails any plain dword that reaches a destination before its OPEN ("tx dword
with no pathway"). The step sends 128 OPENs in waves of four, drives to the
host port and host phys to drives. Each round starts one link cycle later
than the one before, and the grants of a wave are at least four fabric
cycles apart, which places the grants at many phases of the stream. On the
clean RTL, 512 of the 2,890 dwords of the wait followed their OPEN and the
rest were flushed. Mutant 25 fails the run three times (at 21.9, 25.7 and
33.7 us), and with the error limit lifted it fails 6 of the 8 OPENs from
phy 4.

Equivalent mutants
------------------

Survivors 8, 21 and 26 change no output under any input sequence. The proof
in the mutant check ran out of time on each, and they stay on the list.

* 8 makes the idle branch of the search write ``snap_fresh`` in BUILD as
  well, where it can only set the flag. BUILD is entered only from idle,
  with the flag set at the same edge, and the stale override that clears it
  also leaves BUILD. The flag is therefore always set in BUILD. A k-induction
  proof with SymbiYosys of ``ax_cm_blockage`` against a copy that carries the
  mutant, with every register and output compared, passed at depth 3. The
  proof is not part of the sign-off.
* 21 drops the full term from the write of the outgoing broadcast buffer.
  A send needs ``bcast_send_ready``, which is registered from an active
  write side with at most two entries in use. At most three are in use when
  the send lands. The write side goes inactive under a fabric reset, which
  also clears ``bcast_send_ready``, or when the guard's enable falls because
  the link side went down. The guard raises its clear in that same cycle,
  and ``fab_clear_q`` then rises with the inactive flag and wins over the
  write. The slot that the mutant loads is written again before it is read.
* 26 drops the withdrawn request from the ROUTE exit. In ROUTE no
  acknowledge is sent before the route result. The link side changes the
  request toggle only with a new OPEN, which waits for the acknowledge, or
  with its clear, which comes after the fabric side has closed the channel.
  The request flag therefore falls only with the port's active flag. That
  flag and the manager's ``link_up_q`` are both registered from the guard's
  enable and fall at the same edge, and the link-down term sends the phy to
  idle with no response.

Results
-------

============================== =================== ===================
Figure                         Before              After
============================== =================== ===================
Runs                           10                  10
Simulated time of fields       106 us              138 us
Run time of the ten runs       4.83 s              5.10 s
Bench check time               85 s                91 s
Mutant check time              594 s               572 s
Mutants, all                   26 of 30 (86.7%)    27 of 30 (90%)
Survivors, all                 8, 21, 25, 26       8, 21, 26
Mutants, control               18 of 20 (90%)      18 of 20 (90%)
Survivors, control             95, 105             95, 105
============================== =================== ===================

Open
----

Survivors 95 and 105 change outputs, but only in cases that the interface
does not decide. No check against the interface can catch them.

* 95 writes an attached address one fabric cycle after the access is
  performed and answered. The answer needs at least two ``pclk`` edges to
  reach the APB, and every later access sees the new value. Only a route
  lookup in that one cycle sees the old one, and the interface allows
  ATTACHED to change only while the phys concerned are idle.
* 105 keeps the crossbar map of a pathway from phy 3 for one more cycle
  after a BREAK, a reject, a backoff or the end of a drain, and one more
  dword may cross in each direction. The interface discards the undelivered
  dwords of a broken or rejected pathway with no cycle bound. The
  terminating response still follows that dword, because it enters a
  channel of the same latency three fabric cycles later. A paced read could
  delay the dword by one link cycle only if the entry before it had just
  been read, and the buffer would then not have looked empty to the
  teardown.

Coverage, the gate-level runs and a second draw (``--seed 2``) were not
run with this bench.
