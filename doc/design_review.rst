Hornero-LPHY design review
==========================

Before design work the plan was given, with the requirements, to reviewers who
had no part in writing it. They worked concrete cases through it, recomputed
its budgets and reported each fault that they could show, with its failing
case. The fixes are in the Hornero-LPHY plan. A later change to the
architecture is reviewed in the same way and added here.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The link does not leave RESET at power-up. ``clk_rx`` is stopped
       because the partner forwards it only from mainband training, so the
       ``clk_rx`` reset synchronizer does not release. The core holds the
       link in RESET while the receive domain is in reset, the partner does
       the same, and neither die sends SBINIT. A ``clk_rx`` reset alone in L1
       hangs in the same way.
     - serious
     - The link does not wait for ``clk_rx`` before mainband training. The
       partner runs its forwarded clock free during training, the receive
       domain leaves reset on its first edges, and the first mainband receive
       step waits for the buffer flush under the 8 ms timeout. A ``clk_rx``
       reset alone in ACTIVE starts RETRAIN.
     - Every testbench run (the partner forwards its clock only from
       mainband training), testbench run ``test=resets``, Murphi model of the
       sideband messages
   * - DR-2
     - The lane buffer read start fails at the end of each burst. The read
       side started after a fixed beat count and took an empty buffer as
       underflow. The partner sends three flits and goes idle, and the 13th
       read finds the buffer empty, which is a link error. With a high start
       count a short burst before L1 is not delivered.
     - serious
     - The write side tags the last beat of each flit. The read side starts a
       flit only when that beat shows through the synchronized write pointer,
       and then reads the flit on consecutive cycles. Overflow is the only
       buffer error.
     - Testbench run ``test=bursts`` (both frequency offsets)
   * - DR-3
     - Clock gates keep the synchronous reset from their flops. At power-on
       the gates of T4 and the LFSRs are closed because no beat moves.
       ``tx_valid``, ``tx_rvalid`` and ``tx_track`` leave reset unknown, the
       LFSRs do not load their seeds, and a ``rst_core_n`` pulse in x16
       leaves the registers of the idle half as they were.
     - serious
     - Clock gates are forced open while their domain is in reset, the reset
       is held for at least two edges, and control outputs and FIFO pointers
       are not gated.
     - Four-state Icarus check ``tests/xprop/run.sh``
   * - DR-4
     - Sideband credits are lost across a one-domain reset. The receive
       queue of die B holds 12 of A's messages when ``rst_sb_n`` of B pulses
       alone. The queue is flushed without pops, A does not get those 12
       credits back, and after a few such events A can send nothing. Each
       SBINIT message retried to a die still in reset also loses a credit.
     - serious
     - Credits are link state. SBINIT messages are built and consumed outside
       the queues and credits. On SBINIT both dies empty both queues, and a
       sender reloads its 32 credits only when the partner confirms an empty
       receive queue.
     - Murphi model (one-domain reset on one die), testbench runs
       ``test=sideband`` and ``test=registers`` (full queues both ways)
   * - DR-5
     - The transmit remap cannot reach the partner's upper half when
       reversed. Reversed wiring puts position *q* on the partner's position
       31-*q*. When the partner degrades to its upper half, its position
       16+\ *l* needs logical lane *l* from position 15-*l*, which could take
       only lane 15-*l* or 16+\ *l*. Training ends in TRAINERROR with 16 good
       lanes.
     - serious
     - T3 gives position *q* the sources *q*, 31-*q*, and 15-*q* below 16 or
       *q*-16 from 16, a 3:1 mux.
     - Testbench run ``test=degrade`` (the four combinations of reversal and
       half, each with two failed lanes)
   * - DR-6
     - Sideband framing left out the gap between header and data. Header and
       data were sent back to back in 160 ``clk_sb`` cycles. A conforming
       partner frames each 64 bits as a packet followed by 32 zero bits, so
       it drops the first SBINIT message.
     - serious
     - Header, gap, data and gap take 192 ``clk_sb`` cycles per message, and
       the receiver frames each 64-bit packet.
     - Every testbench run (the partner checks framing bit by bit), testbench
       run ``test=sideband`` (a short packet)
   * - DR-7
     - Late macro clocks break the 50 ps macro hold. With the macro clocks
       60 ps late, a macro input must hold 60 + 50 + 8 = 118 ps after the
       launching edge, and an ``SDFHx1`` over a short wire gives about 52 ps
       at FF. All 1,050 timed macro inputs fail hold (about 2,000 delay cells
       to repair), launch-to-macro skew reaches 110 ps, and the clock of
       macro 0 reaches 370 ps of insertion.
     - serious
     - The macro clocks are 20 to 30 ps early, tapped at the input of their
       leaf buffer. This leaves about 14 ps of hold margin at FF (estimate,
       from the typical-only macro view) and helps the read path.
     - Sign-off timing after clock tree synthesis (hold at FF on the macro
       pins)
   * - DR-8
     - The skew aim plus the derate spread exceeds 80 ps. The east and west
       halves share only the root and the pin-to-centre trunk (about 68 ps).
       The other 210 ps, derated 1.11 late on one side and 0.95 early on the
       other, adds about 34 ps, so a 50 ps nominal skew reads 84 to 89 ps at
       SS with derates.
     - moderate
     - The tree is built for 40 ps nominal skew or less, and skew is
       measured in the derated SS run.
     - Clock skew script of the project after clock tree synthesis
   * - DR-9
     - The bump tiles do not repeat with the block. A 30 um tile does not
       divide a 192 um block width, so the four copies see the bumps shifted
       by 0, 12, 24 and 6 um, and the M9 straps of one copy miss the bumps of
       another.
     - moderate
     - The tile width is the block width divided by a whole number, and IR is
       analysed on that bump map.
     - Sign-off ir with bump sources at a tile that divides the block width
   * - DR-10
     - The starting utilization counted buffers, and the ninth macro slot is
       too narrow. The 52% counted 700 um2 of buffers that synthesis does not
       produce, so the outline was 47.9% utilized at floorplan. Sized
       correctly, the lane pitch shrinks to 4.1 um, and lanes 32 and 33 leave
       8.2 um for the 8.36 um ninth macro.
     - minor
     - Utilization is computed from the synthesized netlist and the macros.
       The ninth macro stands at the east end with its pins facing west.
     - Floorplan script and the floorplan check in CI
   * - DR-11
     - x16 already uses the spare latency stage. The second lane word of a
       beat leaves T4 at edge 4 and is sampled at edge 5, and R3 waits a
       cycle for its pair, so both directions already reach the limit of 5.
     - minor
     - The spare stage exists in x32 only. A stage added for timing must not
       lengthen the x16 path, and the testbench measures latency in both
       widths.
     - Testbench run ``test=degrade`` (latency in x16)
   * - DR-12
     - ``pl_trdy`` accepts a beat in the cycle in which reset asserts. It is
       registered, so the adapter still sees it high while T1 is cleared, and
       a beat counted as accepted is lost.
     - minor
     - Ready and credit outputs are gated by the synchronized reset itself.
     - Testbench run ``test=resets``

The runs for DR-7, DR-8 and DR-9 have not taken place, because they need the
clock tree, routing and the power analysis. The README gives which testbench
runs pass at present.
