Hornero-LPHY design review
==========================

Before design work the plan was given, with the requirements, to reviewers who
had no part in writing it. They worked concrete cases through it, recomputed
its budgets and reported each fault that they could show, with its failing
case. The fixes are in the Hornero-LPHY plan. DR-13 to DR-18 come from a
second review of the plan, each checked first by a directed test or a model run
on the design as it stood. A later change to the architecture is reviewed in
the same way and added here.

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
     - The macro clocks are early, each from a buffer of its own behind
       delay buffers, aimed at 20 to 30 ps early on the placement estimate;
       a pin that reads under 30 ps early on a global route of the clock
       stage loses one delay buffer. The routed paths of run
       signoff-aec1c63 allow up to 194.4 ps early at SS (estimate, from the
       typical-only macro view). The lower end of each pin is hold at FF
       into its write inputs, 26.2 ps for the worst pin, which the run meets
       with hold buffers on 180 of the 1,050 timed inputs, and the upper
       bound is hold at SS out of a transmit queue macro. Hold at FF into the
       write inputs without hold buffers would need about 66 ps early.
     - Run signoff-5049058 (release 1.0): hold at FF is met on every macro
       input (estimate, typical-only macro view), since the run's one hold
       miss is a scan path between two registers. Its clock check (``make
       check-clock``, routed parasitics) finds all 30 macro clock pins inside
       the routed window (19.6 to 40.7 ps early), 9 of them inside 20 to 30
       ps. ``make macro-window`` on the layout of run
       signoff-aec1c63 gives the offsets, the slacks into and out of each
       macro at SS, TT and FF and their change per ps of offset.
   * - DR-8
     - The skew aim plus the derate spread exceeds 80 ps. The east and west
       halves share only the root and the pin-to-centre trunk (about 68 ps).
       The other 210 ps, derated 1.11 late on one side and 0.95 early on the
       other, adds about 34 ps, so a 50 ps nominal skew reads 84 to 89 ps at
       SS with derates.
     - moderate
     - The tree is built for 40 ps nominal skew or less, and skew is
       measured in the derated SS run.
     - Run signoff-5049058, ``make check-clock`` at SS with the derates and
       routed parasitics: ``clk_core`` skew 156.0 ps against 80 ps, a listed
       miss, with six clock nets split by the ECO. The clock stage of the
       same run read 81.8 ps on placement parasitics (87.7 ps in run
       signoff-55dd04c).
   * - DR-9
     - The bump tiles do not repeat with the block. A 30 um tile does not
       divide a 192 um block width, so the four copies see the bumps shifted
       by 0, 12, 24 and 6 um, and the M9 straps of one copy miss the bumps of
       another.
     - moderate
     - The tile width is the block width divided by a whole number, and IR is
       analysed on that bump map.
     - Run signoff-5049058, sign-off IR with the bump sources on tiles of
       196.128 / 6 = 32.688 um: 1.71% on ``VDD`` and 1.83% on ``VSS``
       against 2.5% (estimate, macro powers from their typical-only
       views).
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
       Since DR-17 this holds for ``pl_trdy``, and ``pl_cfg_rdy`` covers the
       configuration credits.
     - Testbench run ``test=resets``
   * - DR-13
     - One sideband queue for all classes can deadlock both dies and stop
       training. Both adapters keep reading the partner's registers, and the
       adapter of die A holds back ``lp_cfg_crd`` for 100 us, so an adapter
       message blocks the head of A's receive queue. All four queues fill,
       credits run out both ways, and each die has granted a partner read
       whose completion waits for transmit space. When A's adapter resumes,
       the entry that frees on each side goes to a training request or a
       read, and both receive heads are reads that need transmit space. No
       credit returns again, and training times out after 8 ms. The Murphi
       model, with one entry per queue and two reads open per adapter, reaches
       such a state, with a LINKINIT request in each transmit queue, and no
       rule can fire. The unit test reaches it with 32 entries:
       all four queues full, both partner accesses busy, no credits, and the
       partner's training request never delivered.
     - serious
     - Each queue is divided into three rings, for training (8 entries),
       completions (8) and requests (16), each with its own pointers, credits
       and, on the receive side, head register. Every header returns the
       credits of all three rings. A register request then needs only room
       in the completion ring, which drains as the partner's adapter takes
       completions, and the adapter must return ``pl_cfg`` credits without
       waiting for anything that the PHY does. The router's fixed priority
       stays.
     - Murphi model, configurations ``registers`` (no error) and
       ``one_ring`` (must deadlock), sideband unit test
       ``tb_sideband_reads`` (this case against a partner model with 100
       reads each way, training delivered within 1 us during the hold),
       testbench run ``test=registers`` (reads both ways during a 32 us
       credit pause, retrain completed during it)
   * - DR-14
     - The lane buffer restarts while the partner is still sending, so flit
       boundaries are lost. ``rst_rx_n`` pulses alone in ACTIVE while the
       partner sends x32 flits without a gap. The flush handshake completes
       in about 11 cycles and writing restarts in the middle of a flit,
       while the partner learns of the retrain only from the sideband. The
       580 beats that the unit test delivers after the reset are all out of
       place, and the adapter sees them as valid in Active. A reset in a
       pattern phase, or a reset of ``clk_core`` while the partner sends,
       leaves the flit count out of step, and every later flit joins parts of
       two flits.
     - serious
     - A reset of either domain closes the buffer, which then drops every
       word without an error. Training opens it with a flush at the answers
       to LANEID_START, COMPARE_START and the partner's LINKINIT, where the
       partner's lanes are idle until the answer arrives. A reset in the
       middle of a lane check opens it again at once, so that the check gets
       its words. The forwarded clock now runs in ACTIVE until the transmit
       side starts, so that a die that enters Active after its partner can
       complete the flush.
     - Receive unit test, cases ``receive reset while the partner sends``,
       ``x32 after a receive reset in a pattern phase`` and ``x32 after a
       core reset while the partner sent``, with ``COMPARE_LANES`` at 34 and
       17. The training unit tests check the forwarded clock in every cycle.
       Testbench run ``test=resets`` (``rst_rx_n`` alone in Active while the
       partner sends without a gap).
   * - DR-15
     - In x16 the scrambler could advance only once per RDI beat, because
       the plan said that the LFSR advances 16 bits for every beat sent. Lane
       0 would then scramble {16,0} and {48,32} with the same 16 bits, and a
       partner that advances with every lane word would descramble bytes 32
       to 63 and all later data wrongly. The receive text also used "beat"
       for one buffer entry.
     - serious
     - None needed in the design, which already advances each LFSR 16 bits
       for every lane word, twice per beat in x16, in the transmitter, the
       receiver and the model. The interface specification now says so and
       uses "lane word" for a lane transfer throughout.
     - Transmit unit test ``stream`` (x16 low, x16 high reversed, x32) and
       receive unit test ``against the serial stream`` compare the wire with
       an LFSR shifted one unit interval at a time. With the LFSR advanced
       once per beat, the transmit check finds 5,982 differing bits and the
       receive test fails 6 checks. The model is checked the same way in
       ``tests/tx/model_check.py``.
   * - DR-16
     - An asynchronous reset assertion reaches the running adapter through
       ``pl_trdy``. The synchronizer output cleared at once and gated
       ``pl_trdy``, the clock gate enables and the D logic of every
       synchronously reset flop. ``rst_core_n`` falling 10 ps before an edge
       changed ``pl_trdy`` inside the adapter's setup window, and could
       shorten a gated clock pulse. The reset port is constrained as
       asynchronous, so no setup check covered it. ``rst_rx_n`` and
       ``rst_sb_n`` did the same in their domains.
     - serious
     - The synchronizer output passes two more flops without a reset, and
       the domain uses only their output, so the synchronized reset asserts
       at the second edge after the pin falls and releases at the fourth
       after it rises. A status flop in the synchronizer, cleared by the pin
       and released one edge after the domain, tells the other domains of a
       receive reset while ``clk_rx`` is stopped.
     - Unit test ``tests/resets/run.sh`` (each reset falling 10 ps before an
       edge, every output and synchronized reset checked against the clock
       edges, and the old synchronizer as a planted fault), testbench run
       ``test=resets`` and the edge monitor of every run
   * - DR-17
     - Configuration credits and message framing are undefined after a core
       reset. The adapter holds credits and has sent two of the four words of
       a message when ``rst_core_n`` pulses alone. The third word is lost in
       reset and the PHY takes the fourth for a header, so every later
       message is misframed. The PHY then gives four new credits, and the
       adapter counts seven for four slots. Credits that the adapter gave on
       ``lp_cfg_crd`` during the reset are lost as well.
     - serious
     - A new flop output ``pl_cfg_rdy`` is 0 from the third edge after the
       pin falls to the fifth after it rises. While it is 0 the PHY ignores
       ``lp_cfg``, ``lp_cfg_vld`` and ``lp_cfg_crd`` and drives
       ``pl_cfg_vld`` and ``pl_cfg_crd`` at 0, and the adapter drops its
       partial messages and every credit. Each rise starts with empty slots
       and no credits either way, and the PHY then gives its four.
       ``pl_cfg_crd`` no longer needs the reset gating of DR-12.
     - Unit test ``tests/resets/run.sh`` (cuts on ``lp_cfg`` and
       ``pl_cfg``, garbage words and credits up to the fall of
       ``pl_cfg_rdy``, one credit after the reset, and an adapter that
       ignores ``pl_cfg_rdy`` as a planted fault), testbench run
       ``test=resets`` (a core reset in a packet each way)
   * - DR-18
     - Pattern compare and repair shift disagree when a repaired link is
       trained again. The compare used the default mapping, so a partner
       that sends its patterns through its repair shift, with lane 5 failed,
       puts the pattern of position 5 on lane 6. Lanes 5 to 16 were reported
       failed (12 lanes), and 20 lanes with lanes 3 and 25 failed.
     - serious
     - Patterns pass through the repair shift in force on all 32 positions,
       in any width, and lanes without a position are idle. The compare
       seeds each lane for the position that the receive map gives it and
       masks lanes without one. Both dies use the map of MBINIT_REPAIR of the
       same training. A full training from RESET starts with no repair, and
       RETRAIN replaces the old map in MBINIT_REPAIR.
     - Receive unit test ``compare through repair`` (four maps, one with an
       x16 width, two with a bad lane), transmit unit test ``pattern through
       repair``, model check ``patterns through repair`` (202 failure sets),
       testbench run ``test=repair`` (a retrain after a repair, partner
       patterns through its repair)
   * - DR-19
     - The skew table of the plan leaves out the gap between early and late
       clock arrivals that remains without derates, and its insertion table
       is older than the tree. With each clock gate hung on the tap that holds
       its registers' centroid, the late arrivals of ``clk_core`` spread 36.7
       ps with the derates unset at the clock stage of run prove-6d1fab6,
       inside the 40 ps aim, yet skew reads 81.4 ps at SS against the table's
       74 to 78 ps. The trunk and taps take 208 to 225 ps against the 180 of
       the budget, and the earliest register (320.0 ps) is past its 310 ps
       total.
     - moderate
     - The plan's insertion and skew tables are derived again from the
       measured parts, stage by stage, with nominal skew measured with every
       derate at 1. The tree still misses 350 ps and 80 ps, which stays in the
       pending list of sign-off.
     - Clock stage report ``tests/clock/clock_stages.tcl`` on runs
       prove-6d1fab6, leaf-sbroot and sbroot-base, ``make check-clock``
   * - DR-20
     - The macros' early clocks are hung on the tap nets after the gate
       balance. The balance keeps its delay chains off trunk nets only, and
       the eight tap nets are not among them, so 15 macro delay chains load
       five taps after balancing. With the chains taken off the taps the
       registers read 318.5 to 354.9 ps instead of 320.0 to 360.4 ps, so the
       chains cost 5.5 ps of the 10.4 ps insertion miss.
     - moderate
     - None in the flow. Keeping the macros off the tap nets as well as the
       trunk nets (run tap-macro) hung them on leaf nets below the gates, and
       the clock stage read 347.0 to 381.8 ps and 86.6 ps of skew, with macro
       pins from 22.2 ps late to 35.7 ps early, so that change was not kept.
       Hanging the macros before the balance is not tried.
     - Open; clock stage of run tap-macro

The miss of DR-8 stands in the pending list of sign-off with its figure and
cause (run record Fourth routed layout and full sign-off).
