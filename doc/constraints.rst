Timing constraints
==================

The block is timed from three SDC files. ``constraints/ammer_xbar.sdc`` holds
the clocks, the case analysis of each mode, the port budgets, the derates and
every exception. ``constraints/scan.sdc`` holds the scan ports, which the flow
connects only after global placement. ``constraints/switch_enables.sdc``
holds the idle switch side's enable registers at 0 in the functional modes
(see `Case analysis`_); sign-off and the hand-off views read it, the flow
does not. You always read the files in that order, in one session. The environment variable ``SIGNOFF_MODE`` selects the
mode (``func3g``, ``func1g5`` or ``shift``). Sign-off sets it for each
``[[mode]]`` of ``signoff/ammer_xbar.toml``. The flow sets none and gets a
mode of its own, described under `Constraints in the flow`_.

``ammer_xbar.sdc`` sources ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``,
which both files use, so port delays count from the mean arrival of their
clock at the registers once the tree is built, and from the clock port before
that.

Modes
-----

All six clocks enter on their own ports and are asynchronous to each other.
In each mode only the clocks that the mode selects are created. Every other
clock port is held at 0 by case analysis, so that the registers that only it
reaches show as stopped rather than unclocked.

========== ======================== ========================== ============================
Mode       Clocks created           Held at 0                  Test pins
========== ======================== ========================== ============================
func3g     fab_a, link_a, pclk      fab_b, link_b, tck         test_mode 0, scan_en 0
func1g5    fab_b, link_b, pclk      fab_a, link_a, tck         test_mode 0, scan_en 0
shift      tck                      fab_a, fab_b, link_a,      test_mode 1, scan_en free
                                    link_b, pclk
========== ======================== ========================== ============================

``func3g`` is the main mode. In ``shift``, ``tck`` reaches the fabric and
link trees through the third input of each switch's merge gate
(``u_test_clock`` into ``u_merge/C``) and the APB tree through
``u_apb_test_mux``. ``test_mode`` clears both enables of each switch ahead of
its clock gates, whose test enables are tied low, and opens every other
clock gate through its test enable.

The forwarded clock ``link_clk_out`` is the root of the link tree, the output
of ``u_link_switch.u_merge``. It is a generated clock (divide by 1) on the
output port in every mode, with the selected link clock as its master, and
``tck`` in shift. The flow creates it only once the clock tree is built
(see `Constraints in the flow`_).

Clocks
------

Setup uncertainty is 3% of the period, rounded up to the picosecond, and hold
uncertainty is 50 ps on every clock.

======= =========== ====================== ======================
Clock   Period (ns) Setup uncertainty (ns) Hold uncertainty (ns)
======= =========== ====================== ======================
fab_a   7.042       0.212                  0.050
fab_b   14.085      0.423                  0.050
link_a  13.333      0.400                  0.050
link_b  26.667      0.801                  0.050
pclk    20.000      0.600                  0.050
tck     40.000      1.200                  0.050
======= =========== ====================== ======================

On-chip variation is covered by a derate of 5% early (0.95) and late (1.05)
on every cell and net, clock and data paths alike. The route-table SRAM has
slow, typical and fast views, so the same 5% applies to it and no instance
needs the 10% that a typical-only view would.

Port budgets
------------

Clock ports are driven by ``sg13g2_buf_8``, every other input by
``sg13g2_buf_4``, and every output carries 15 fF. Every minimum delay is 0.
The link interface takes 40% of the selected link period for its inputs and
45% for its outputs. A scan port in a functional mode takes the same shares
of the period of the clock that reaches the register at its end of the
chain, because the scan input of a scan flop is timed whatever ``scan_en``
holds.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 20 20

   * - Ports
     - Mode
     - Clock
     - Input max (ns)
     - Output max (ns)
   * - ``phy*``
     - func3g
     - link_a
     - 5.333
     - 6.000
   * - ``phy*``
     - func1g5
     - link_b
     - 10.667
     - 12.000
   * - ``apb_*``
     - func3g, func1g5
     - pclk
     - 9.0
     - 10.0
   * - ``scan_in``, ``scan_out``, by chain
     - func3g
     - fab_a, link_a, pclk
     - 2.817, 5.333, 8.000
     - 3.169, 6.000, 9.000
   * - ``scan_in``, ``scan_out``, by chain
     - func1g5
     - fab_b, link_b, pclk
     - 5.634, 10.667, 8.000
     - 6.338, 12.000, 9.000
   * - every port but ``test_mode`` and the clocks
     - shift
     - tck
     - 10.0
     - 10.0

``scan.sdc`` finds the clock of each scan port by tracing from the port to
the register that it meets. A port that meets no register is taken as not
stitched and gets no functional delay, which only an early run on an
unstitched netlist allows. A port that meets registers of two functional
clocks stops the file with an error, since every chain must stay inside one
domain.

The resets ``fab_rst_n``, ``link_rst_n`` and ``apb_rst_n`` have no input delay
in the functional modes, where they are asynchronous inputs (see below). In
shift they are timed on ``tck`` like any other input, because the reset
synchronizers pass them straight through while ``test_mode`` is high.

Crossings and asynchronous inputs
---------------------------------

Every path between two clocks of a functional mode is bounded by
``set_max_delay -ignore_clock_latency`` to the shorter of the two periods, and
its hold check is removed with ``set_false_path -hold``. There is no clock
group and no false path on a setup check.

============================ ============ ============ ================
Pair                         func3g (ns)  func1g5 (ns) Crossings
============================ ============ ============ ================
fabric and link              7.042        14.085       elastic buffers, event, response and broadcast channels,
                                                       OPEN request and acknowledge, link state, pace, channel guard
fabric and pclk              7.042        14.085       APB channel, channel guard, fabric switch handshake
link and pclk                13.333       20.000       link switch handshake
raw resets, from the port    7.042        14.085       reset synchronizers of every domain and of both switches
============================ ============ ============ ================

The bound is derived from what each crossing needs.

- A Gray pointer changes at most one bit per source cycle. If every bit
  reaches its synchronizer within one period of the faster clock, the bits in
  flight at any receiving edge belong to at most one change, so the receiver
  sees the old or the new pointer.
- Held data (buffer entries, the OPEN body, the APB channel words) is stable
  from before its toggle or pointer is launched until the other side has
  answered. The receiver captures it no earlier than two of its own edges
  after that launch, so a path of at most one receiving period arrives with
  at least one receiving period to spare.
- A single synchronized flag (toggles, guard flags, link state, switch
  enables) needs the bound only to keep its latency predictable.
- The raw resets reach only reset synchronizers in the functional modes, the
  combined reset too. The bound of one fabric period keeps the release within
  one fabric cycle at every synchronizer of the mode.

Hold is not checked on these paths because the two clocks keep no fixed
phase, so no edge pair can be chosen for it.

Case analysis
-------------

Each switch (``u_fab_switch``, ``u_link_switch``) merges its two gated
sources and the gated ``tck`` in one ``sg13g2_or3_2``, ``u_merge``. Its
inputs are ``A`` from ``u_gate_a``, ``B`` from ``u_gate_b`` and ``C`` from
``u_test_clock`` (``tck`` AND ``test_mode``). The enable registers reach the
gates' ``GATE`` pins through ``u_stop_a`` and ``u_stop_b``, which clear them
while ``test_mode`` is high. The case analysis of each mode selects one
source per switch on these cells.

========== ====================================================================
Mode       Held by case analysis
========== ====================================================================
func3g     ``test_mode`` 0, ``scan_en`` 0, ``fab_b``, ``link_b`` and ``tck`` at 0,
           ``u_merge/B`` of both switches at 0, each switch's b enable
           register at 0
func1g5    ``test_mode`` 0, ``scan_en`` 0, ``fab_a``, ``link_a`` and ``tck`` at 0,
           ``u_merge/A`` of both switches at 0, each switch's a enable
           register at 0
shift      ``test_mode`` 1, ``fab_a``, ``fab_b``, ``link_a``, ``link_b`` and
           ``pclk`` at 0, ``u_merge/A`` and ``u_merge/B`` of both switches
           at 0
flow       ``u_merge/B`` of both switches at 0, nothing else
========== ====================================================================

Every case analysis has its reason beside it in the SDC, and the same reasons
follow here.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Held
     - Modes
     - Reason
   * - Unselected clock ports at 0
     - func3g, func1g5, shift
     - The mode does not run them. Such a clock reaches only its own side
       of a switch, whose registers keep one state in this mode and are
       timed in the mode that selects that source. In shift the switch gates
       are closed and ``u_apb_test_mux`` selects ``tck``, so the functional
       clocks reach no chain even while they run.
   * - ``u_merge`` input of the unselected source at 0, both ``A`` and
       ``B`` in shift
     - all
     - Timing can't carry a constant through the clock gate's latch, so
       without it a stopped source would still appear at the merge gate,
       and an inferred clock gating check would have nothing launching it.
   * - Enable register of the unselected source at 0 (the register that
       drives that source's ``u_stop`` cell, found through any buffers and
       hold delay cells that the flow put between them)
     - func3g, func1g5
     - It stays 0 between rate changes. The selected side samples it, and
       without the constant its first synchronizer stage would have no
       arrival. Through ``u_stop`` the constant also holds that gate's
       ``GATE`` pin at 0. ``ammer_xbar.sdc`` walks back through buffers
       only, so the constant stands on the first delay cell where hold
       repair put one there. ``switch_enables.sdc`` walks on to the
       register and stops with an error if it finds none.
   * - ``test_mode`` at 0
     - func3g, func1g5
     - The chip runs with it low outside test. It holds ``u_test_clock`` at
       0, so ``tck`` does not reach the fabric and link trees, and makes
       ``u_apb_test_mux`` select ``pclk``.
   * - ``test_mode`` at 1
     - shift
     - ``tck`` then reaches the fabric and link trees through
       ``u_test_clock`` and ``u_merge/C`` and the APB tree through
       ``u_apb_test_mux``. ``u_stop_a`` and ``u_stop_b`` hold every switch
       gate's ``GATE`` pin at 0, and every other clock gate is open.
   * - ``scan_en`` at 0
     - func3g, func1g5
     - The chip runs with it low outside test.

``scan_en`` is not held in shift, and the flow holds neither test pin (see
`Shift and the capture cycle`_ and `Constraints in the flow`_).

Exceptions
----------

These are all the exceptions in the two files besides the case analysis
above. No multicycle path, no false path on a setup check, no disabled arc
and no minimum delay is used. One hold check is dropped in the flow only.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Exception
     - Modes
     - Reason
   * - ``set_max_delay -ignore_clock_latency`` from the three reset ports, one
       period of the mode's fabric clock
     - func3g, func1g5, flow
     - The resets are asserted asynchronously and reach only reset
       synchronizers in these modes. The bound keeps every release within
       one fabric cycle of the others (see `Crossings and asynchronous
       inputs`_).
   * - ``set_false_path -hold`` from the three reset ports
     - func3g, func1g5, flow
     - No clock launches a reset, so no edge can be chosen for a hold check.
   * - ``set_max_delay -ignore_clock_latency`` between every pair of the
       mode's functional clocks, the shorter period of the pair
     - func3g, func1g5, flow (all five functional clocks)
     - Every such path passes a synchronizer, a Gray pointer or data held
       under a synchronized toggle, and the bound is what each of them needs
       (see `Crossings and asynchronous inputs`_).
   * - ``set_false_path -hold`` between the same pairs
     - func3g, func1g5, flow
     - The two clocks keep no fixed phase, so no edge pair can be chosen
       for a hold check.
   * - ``set_false_path -hold`` through the ``B`` pins of
       ``u_fab_switch.u_test_clock`` and ``u_link_switch.u_test_clock``
     - flow
     - The timer infers a clock gating check where ``test_mode`` meets
       ``tck``, and its hold check against the falling edge of ``tck`` cannot
       be met by any buffer (-15.3 ns at the tree stage). Left in, it stopped
       the flow's hold repair. ``test_mode`` is changed only while ``tck`` is
       stopped, which the scan shift simulation does, and the sign-off modes
       hold it by case analysis. The only other hold path through these pins
       ends at ``link_clk_out``, whose minimum output delay of 0 in the flow
       is no requirement.
   * - ``set_clock_groups -physically_exclusive`` between ``tck`` and the
       functional clocks
     - flow
     - The flow creates every clock at once. ``tck`` and a functional clock
       meet only at the merge gates and at ``u_apb_test_mux``, and
       ``test_mode`` never lets both reach a register.

Shift has no exception besides its case analysis. It times one clock, and
the resets are timed on ``tck`` as inputs.

Note that a rate change itself, with both sources of a switch running, is
not a timing mode. Its handshake paths are the synchronizer crossings above,
and the switch simulation covers its behaviour.

Shift and the capture cycle
---------------------------

Shift holds only ``test_mode`` at 1 and leaves ``scan_en`` free. With
``scan_en`` held at 1, the capture pulse (``scan_en`` low, one ``tck`` edge
through all three trees) would never be timed, and a functional path between
the link, fabric and APB trees, such as a Gray pointer bit, could be captured
one pulse early without any report. Left free, both the scan path and the
functional path into every flop are timed for setup and hold on ``tck``. In
this mode all registers share one clock, so the crossings above become
ordinary paths, and their hold checks depend on the three trees having the
same insertion.

Constraints in the flow
-----------------------

The flow reads ``flow/flow.sdc``, which sources both files with no
``SIGNOFF_MODE``. You then get ``func3g`` with these differences.

- All six clocks are created. ``fab_b`` and ``link_b`` reach only their side
  of the switches, because the merge inputs stay held as in ``func3g``, so
  those registers are placed, built into a tree and repaired too.
- ``test_mode`` and ``scan_en`` are free and timed on ``tck`` (10 ns), so the
  shift paths get hold repair. Each scan port has a delay on ``tck`` and,
  once stitched, one on its chain's functional clock (``-add_delay``).
- ``tck`` and the functional clocks are put in physically exclusive groups,
  because they meet only at the switch merge gates and at ``u_apb_test_mux``,
  and never run together.
  The crossing bounds are set between every pair of the five functional
  clocks.
- ``scan.sdc`` decides the clock of a chain among ``fab_a``, ``link_a`` and
  ``pclk`` only. ``all_registers -clock`` follows a clock through a switch's
  merge gate whatever the case analysis holds there, so with every clock
  created it lists each link register under ``link_b`` too, and each fabric
  register under ``fab_b``.
- ``test_mode`` reaches ``link_clk_out`` through
  ``u_link_switch.u_test_clock`` and ``u_merge``, so the port takes the shift
  budget on ``tck`` (10 ns). OpenSTA counts an output as constrained only with an output
  delay, and a clock defined on the port checks nothing.
- The generated clock on ``link_clk_out`` is created only after the tree is
  built. A clock source on the port ends the path from ``test_mode``, so
  with the generated clock in place the port's budget matched no path and
  the placement check found the port unconstrained.

The flow sources ``flow/flow.sdc`` again after the clock tree
(``POST_CTS_TCL``, with ``::clock_tree_built`` set), so that the port budgets
take their reference pins. ``scan.sdc`` finds the chains only once they are
stitched, so until that second reading, placement sees only the ``tck``
budgets of the scan ports.

Sign-off configuration
----------------------

``signoff/ammer_xbar.toml`` lists the three modes with the three SDC files, the
crossing schemes, the scan insertion and the supply feed points. The limits
come from ``signoff/ammer_xbar.limits.toml``, which is locked and must not be
edited.

=================== ============================================ =====================================
Scheme              Sources                                      Structure
=================== ============================================ =====================================
reset               the three reset ports (functional modes)     ``ax_reset_sync`` in each domain
synchroniser        Gray pointers of every ``ax_async_fifo``     one ``ax_sync`` per bit
synchroniser        request and acknowledge toggles              ``ax_sync``
synchroniser        channel guard flags and echoes               ``ax_sync``
synchroniser        ``link_ready``, ``link_rate`` and ``pace``   ``ax_sync``
                    levels
synchroniser        switch requests and enables                  ``ax_sync``
qualified           buffer and channel entries                   read under the synchronized pointer
qualified           held OPEN body (``req_body``)                taken under the request toggle
qualified           APB channel words                            taken under the request or
                                                                 acknowledge toggle
=================== ============================================ =====================================

The link switch's enable of source a (``u_link_switch`` ``on_a``) also paces
the tx side of each port unit: it reaches, through the pace gate and the
egress read, the egress buffer's read side and the tx registers. In func3g
the enable and those registers are clocked by ``link_a``, and in func1g5
sign-off holds that enable at 0, so the paths are timed as ordinary paths in
one mode and are constant in the other.

Scan is declared under ``[[inserted]]``. The functional comparison holds
``scan_en`` and ``test_mode`` at 0, and the scan ports are compared only as
the flow connects them.

The static drop is judged with the block fed where the chip's TopMetal2
straps cross the block's TopMetal1 stripes. The chip is assumed to run a
horizontal TopMetal2 strap of each supply every 151.2 um (three stripe
pitches), VSS straps midway between VDD straps, each joined by a via stack
at every crossing with a TopMetal1 stripe of its own net. A pitch of this
order is what a chip grid on TopMetal2 gives over a block of about
2.4 x 1.9 mm, and it places a feed point within about 76 um of every point
of every stripe. Feeding the whole length of every stripe would hide the
drop along the TopMetal1 stripes, which the 3% limit must cover.

======= ============================== ==============================
Net     x of the feed points (um)      y of the feed points (um)
======= ============================== ==============================
VDD     core left + 37.8 + 50.4 n      core bottom + 37.8 + 151.2 m
VSS     core left + 12.6 + 50.4 n      core bottom + 113.4 + 151.2 m
======= ============================== ==============================

The x positions are the centres of the TopMetal1 stripes that
``flow/pdn.tcl`` draws (pitch 50.4 um, 3.2 um wide, VSS first at 12.6 um).
The configuration lists the points for the frozen core of
2314.56 x 1780.38 um (46 stripes of each net on 12 straps of each, 552
points a net). When the outline changes, you rewrite the list with
``python3 scripts/feed_points.py --odb DATABASE --config
signoff/ammer_xbar.toml``, which reads the stripes from the database and
applies the rule above. A stale list stops the drop check on a point that
lies on no wire.

What is not checked here
------------------------

- Paths inside a clock switch while both of its sources run are not timed in
  any mode (see `Case analysis`_).
- The entry into shift is not timed, since every mode holds ``test_mode``.
  A switch gate takes the cleared enable in its source's next low phase,
  so for up to half a source period after ``test_mode`` rises the tree can
  see that source as well as ``tck``. You must therefore leave a few source
  cycles before the first ``tck`` pulse, and a source clock must run or be
  held low in shift. The scan shift simulation
  (``tests/run_scan_shift.sh``) enters shift with every functional clock
  running and checks that every rising edge at the three tree roots comes
  from ``tck``.
- The link layers' capture of ``tx`` data against ``link_clk_out`` depends on
  the insertion that they add after the pin. The block's budgets count from
  its own mean arrival, so that offset is checked from the clock tree's
  figures and not by these constraints.
- Gray coding, pulse widths and data stability at the crossings are for the
  testbench. Sign-off checks only the structure of each scheme.
