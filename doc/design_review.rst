Design review
=============

The plan was reviewed against the statement of work before any design work,
by reviewers who had no part in it and who worked concrete cases through it.
A second review of the plan later added the cases S1 to S6. Every case below
held for the plan as it then stood, and the plan and the specification have
been fixed for each. The last column names the test or run that covers it.
The README's table of targets and ``signoff/pending`` say which of those
have run and passed.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A full-rate stream from phy 0 to phy 9. With a crossbar register ahead
       of the egress buffer a slot returns after 58 to 60 ns, while four
       entries cover 53.3 ns at 75 MHz. The stream carries 0.89 dwords per
       link cycle and the ingress buffer overflows after 25 to 40 cycles.
     - high
     - The crossbar mux writes the egress entry directly, the full flag comes
       straight from the synchronized read pointer, and the source is read in
       the same cycle (about 51 ns).
     - Bench run ``workload`` (every phy at full rate, every dword checked,
       ``bench_egress_mb_per_s`` at least 3,600). Placed timing of the credit
       path.
   * - R2
     - Going down under traffic, the link switch stops the block's link clock
       for about 120 ns while link layers on their own trees run on. Each phy
       loses 4 to 9 rx dwords and repeats its last tx dword.
     - high
     - The block forwards its muxed link clock on ``link_clk_out`` and the
       link layers are clocked from it.
     - Rate switch simulation (link models on ``link_clk_out``, every dword
       counted both ways).
   * - R3
     - On a 1.5 Gbps shelf, ``apb_rst_n`` alone returns the rate bit to its
       reset value and both muxes switch while the links still run at
       1.5 Gbps.
     - high
     - The rate bit and both switch selections are cleared only when all
       three resets are asserted together.
     - Bench run with an APB reset alone in 1.5 Gbps mode in mid-traffic.
   * - R4
     - Going up, the fabric stops for about 63 ns while ``link_b`` writes, and
       up to 91.6 ns pass before the first read. Four or five dwords arrive
       at a four-entry buffer that already holds one.
     - high
     - The sequencer stops the old link source, switches the fabric
       completely, then starts the new link source.
     - Rate switch simulation, both directions, several phases, occupancy
       logged.
   * - R5
     - Phy 8 opens drive 3 with tag 0042h while drive 3 is busy. Only
       destination, source, AWT, rate and protocol were kept, so the tag,
       features, initiator bit and pathway blocked count were lost.
     - medium
     - The port unit holds the whole 28-byte body and forwards it with the
       current AWT.
     - Bench run checking every field of every forwarded OPEN.
   * - R6
     - Drives 0 and 1 have OPENs forwarded out of host phys 8 and 11, and host
       phys 9 and 10 wait for drives 0 and 1. Edges ran only from waiting
       phys to pathway phys, so no cycle could form.
     - medium
     - A forwarded OPEN whose outbound phy is in port X points at every
       waiting OPEN received on port X.
     - Murphi connection model with a second expander on the host port. Bench
       run ``blockage``.
   * - R7
     - Phy 4 has sent three OPENs (toggle at 1), then ``link_rst_n`` alone
       clears the toggle. The fabric sees a change and routes a cleared OPEN.
     - medium
     - Both halves of every crossing channel are cleared by either side's
       reset, and a receiver ignores the channel until the other side's
       release has been synchronized.
     - Bench run ``resets`` (each reset alone after an odd number of
       requests, then an access in the first cycle after release).
   * - R8
     - A miss from host phy 8 goes to the subtractive port, which is the host
       port, and is sent back upstream. A drive opening its own address waits
       on itself.
     - medium
     - A miss from the subtractive port is rejected with no destination, a
       result equal to the source's port with bad destination.
     - Bench run ``rejects``.
   * - R9
     - Phy 10 of the host port runs at 1.5 Gbps and is the only idle one. A
       3.0 Gbps connection from phy 2 is placed on it.
     - medium
     - Only idle phys whose link rate is at least the connection rate are
       taken. The request waits while they are busy and is rejected only when
       no phy of the port has that rate.
     - Bench run ``wide_port``.
   * - R10
     - Host phys 8 and 9 share the host's address and open drive 3 in the
       same microsecond with equal AWT.
     - medium
     - The lower source phy wins last.
     - Bench run ``wide_port``.
   * - R11
     - 10,000 scan flops need 689,000 um2, more than the 650,000 um2 planned
       for all cells.
     - medium
     - Utilization is taken after scan replacement with every flop as
       ``sg13g2_sdfrbp_1``, and the outline is computed from the netlist.
     - First synthesis and the floorplan check in CI.
   * - R12
     - A chain of pclk registers by the west pins has a tree of 0.95 ns while
       tck's mean arrival is about 2.3 ns, so its ends are 1.3 ns early.
     - medium
     - The pclk tree is built to the insertion of the fabric and link trees.
     - Sign-off clock check in shift mode after the tree is built.
   * - R13
     - BROADCAST (CHANGE) from host phy 8 went out again on phys 9 to 11, to
       the same upstream port.
     - low
     - Fan-out goes to every phy whose port number differs from the
       source's.
     - Bench run ``broadcast``.
   * - R14
     - About 120 west pins were planned in the 81 um left above the fabric
       clocks, facing the SRAM block.
     - low
     - Every west pin lies below the SRAM block.
     - Floorplan check in CI (pin sides and ranges).
   * - R15
     - Clock to A_DOUT is 5.24 to 5.29 ns at a realistic slew and load, which
       leaves about 1.0 ns, not 1.27 ns, for wire and skew.
     - low
     - The read registers sit at the macro pins, and the macro clock is never
       late against them.
     - Placed timing report of the SRAM read paths at the slow corner.
   * - S1
     - Link layers clocked from ``link_clk_out`` add their own tree after it.
       With the clock leaving at 0.5 ns and the block's tx registers at
       2.4 ns, a link layer with a 2.7 ns tree captures at 3.2 ns, after the
       next tx dword has changed. Block sign-off does not see it, because its
       port budgets count from one mean arrival.
     - high
     - The specification states the tap point of ``link_clk_out`` and the
       insertion that the link layers must add after it, so that their
       registers align with the block's mean arrival. Phy setup and hold are
       checked with that offset at both corners.
     - Clock tree figures script after the tree is built.
   * - S2
     - Drive 1's OPEN is forwarded to host phy 8 and is about to be accepted
       when host phy 9 opens drive 1. Both matrix bits are set, and the
       search rejected the healthy OPEN as pathway blocked.
     - high
     - A waiting request is a candidate only once every usable phy of its
       destination port is held by a partial pathway and the partial pathway
       timeout has passed.
     - Bench run ``blockage`` (healthy case not rejected). Murphi pipeline
       model.
   * - S3
     - ``link_rst_n`` falls just before a fabric clock edge and clears the
       fabric side of the OPEN channels asynchronously while request
       selection is choosing between an OPEN and a table write.
     - medium
     - Registers that the other domain samples are reset only by the
       combined reset and are cleared on a clock edge after the other side
       has stopped looking. A one-domain reset reaches the running domain
       only through a synchronizer.
     - Bench run ``resets``. Sign-off crossing check.
   * - S4
     - ``apb_rst_n`` pulses while the sequencer waits for the fabric switch.
       The step returns to idle and the link clock stays off.
     - high
     - The sequencer's step and completion synchronizers are cleared only
       when all three resets are asserted together.
     - Bench run with an APB reset during a rate change. Rate switch
       simulation.
   * - S5
     - ``fab_rst_n`` pulses while the APB slave waits for the fabric. The
       request and its acknowledgement disappear and the processor waits
       forever, or a posted write is lost.
     - medium
     - An access cut off by a fabric reset ends with ``apb_ready`` and
       ``apb_slverr``, and a write ends without error only after the fabric
       has performed it.
     - Bench run with a fabric reset during an APB access.
   * - S6
     - With ``scan_en`` held at 1 in shift mode, the capture pulse between
       the link, fabric and APB trees is never timed, so a Gray pointer bit
       captured one pulse early goes unseen.
     - medium
     - Shift mode holds ``test_mode`` at 1 and leaves ``scan_en`` free, so
       functional paths on ``tck`` are timed for setup and hold.
     - Sign-off timing in shift mode at every corner.

Later changes
-------------

Two changes were made to the plan after the first placement, each from a
run, and were read against the same cases.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - With a 60 um spine between the macro columns, a trial global route
       left 131 overflowing edges, 19 of them vertical in the spine where the
       way logic leaves the macro block.
     - medium
     - The spine is 100 um (61 overflowing edges on the same netlist). The
       block still leaves 611 um east of it for the host port band.
     - Run record ``spine_1``. Floorplan check in CI.
   * - L2
     - Metal5 stripes across the logic left Metal1 rails without a via stack
       to TopMetal1, and the spine's rows could not be joined
       (PDN-0179).
     - medium
     - Metal5 carries supply only over the macros and in the ring, and the
       rails reach TopMetal1 directly.
     - Run record ``pdn_1``. Sign-off grid and IR drop checks.

Clock tree revision
-------------------

The first routed layout missed the fabric tree's insertion and skew limits,
and the revised clock tree plan was read against the statement of work for
failures against the budgets in func3g, func1g5 and shift. The plan has been
fixed for each case below, and each row names the record that holds its
outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - An 8-way level drives eight ``sg13g2_buf_16`` inputs, 0.127 pF
       before wire. From the slow Liberty the levels take about 0.28, 0.40,
       0.30, 0.23 and 0.17 ns, 1.38 ns where 1.0 ns was planned, so the
       budget came to 2.68 ns.
     - high
     - Upper levels are 2-way or 4-way where their children lie far apart,
       and 8-way only at the two lowest levels, each budgeted from its load.
       The time is won by removing the padding buffers and the repair
       buffers on the trunk.
     - Tree stage figures per level in ``cts_5``: the levels take 0.39,
       0.36, 0.22, 0.13 and 0.15 ns below the trunk on the fabric tree, with
       no padding and no repair buffer on the trunk. The tree stage reads
       2.271 ns, so the case is fixed but the 2.25 ns bar is missed by
       0.021 ns.
   * - T2
     - The kit's clock gates are 1x cells. A copy of a way's read gate
       driving eight leaf buffers over 400 um takes 1.10 ns with a 1.33 ns
       slew, so the way's read registers are clocked 1.1 ns after a buffered
       branch and the gating checks lose about 0.7 ns.
     - high
     - A clock gate is used only as the leaf driver of at most four
       registers, and its extra delay is balanced at the leaf ends of the
       ungated clusters.
     - ``cts_5``: 2,604 fabric and 3,192 link gate copies, each at its
       registers, skew 0.301 and 0.332 ns at the tree stage. The worst
       setup endpoints after the stage are still gating checks of gate
       leaves (-0.274 ns), left to the later repairs. A way's read
       registers came 1.16 ns after their SRAM at global routing because
       the SRAM pin shared their lowest-level net (``grt_6``), which the
       ECO mends.
   * - T3
     - 2.4 ns at the tree stage plus the 0.27 ns seen between the estimate
       and the routed maximum is 2.67 ns, and on the same layout the skew
       grew from 0.461 ns to 0.745 ns.
     - medium
     - The tree stage is held to 2.25 ns of insertion and 0.35 ns of skew,
       and the tree is read again after global route, before detailed
       routing.
     - ``cts_5`` and ``grt_6``. The tree stage missed the bar (fabric
       2.271 ns and 0.301 ns, link 2.345 and 0.332 ns), and at global
       routing the fabric tree read 3.540 ns and 1.383 ns, the link tree
       2.671 and 0.407 ns. The closing run was not stopped before detailed
       routing.
   * - T4
     - 156 registers sit behind delay cells of the timing ECO at 2.77 to
       3.32 ns, single moves gaining up to 0.53 ns, and the +0.107 ns setup
       of the signed-off layout depends on them. Bounding useful skew
       removes that margin.
     - medium
     - Useful skew stays inside the insertion and skew limits and off port
       registers. A path that needs more is fixed at its cause, in the RTL
       where its report shows the logic depth, and that report is the
       written reason for a change after freeze.
     - Setup in every mode and corner in the closing sign-off run
       ``signoff_9``, which stopped before sign-off. Its second ECO round
       kept useful skew inside the limits and left the blockage registers
       of ``u_manager.u_blockage`` at up to -0.163 ns, on paths of 18 to
       20 cells from ``u_manager.state``. The second closing run
       ``signoff_10`` repeats it: its first ECO round left
       ``u_manager.state[22]`` to ``u_manager.u_blockage.diagonal[5]`` at
       -0.123 ns (10 logic levels, 27 cells) with useful skew at its limit.
       Open: the RTL change with those reports as its reason.
   * - T5
     - Merging the test multiplexer into the switch's output gate lets
       functional clocks into shift. The switch gates take ``test_mode`` as
       their test enable and pass their clock while it is high, so the
       merged gate would carry ``tck``, ``fab_a`` and ``fab_b`` together, and
       the PHYs' link clocks cannot be stopped. The shift constraints and
       the shift simulation hold the functional clocks at 0 and would not
       see it.
     - high
     - The switch gates' test enable is tied low, both switch enables are
       cleared by ``test_mode``, ``tck`` is gated by ``test_mode``, and the
       case analysis is rewritten with its reason.
     - ``clock_merge_1``: the scan shift simulation with all four
       functional clocks running passes and fails with the switch gates'
       test enables on ``test_mode``; the rate switch simulation, the bench
       and the equivalence checks pass.
