Hornero-LPHY plan
=================

Hornero-LPHY is the logical PHY of one x32 Advanced-package UCIe module,
built for automotive grade on ASAP7 and closed at 1.0 GHz. It moves 256-byte
flits between the die-to-die adapter on the north edge (RDI) and the
electrical PHY on the south edge, which has 34 physical lanes in each
direction. It also runs the sideband, trains the link and holds the PHY
registers. The chiplet carries four copies of the block side by side along its
die-to-die edge, all of them identical.

The block is one flat level, ``lphy``, with the top module ``lphy_top``. It
has 15 register-file macros and about 54,000 placed instances at
``COMPARE_LANES`` 17, above the estimate of about 50,000 (see *Core area*).
This plan is its specification. What you see at the ports and in the registers
is given in the Hornero-LPHY interface specification, and the limits that
sign-off applies are in ``signoff/lphy.limits.toml``.

Function
--------

On transmit, the block takes 64 bytes per cycle from the RDI and spreads each
flit byte by byte over 32 logical lanes, 16 bits per lane per cycle. Each
logical lane has an LFSR that scrambles the data and also generates the
training pattern. The logical lanes are then placed on 34 physical lanes with
reversal (at the transmitter only), repair of up to two failed lanes onto the
redundant pair, and degrade to either x16 half. Valid framing and gating of
the forwarded clock after idle complete the path.

On receive, per-lane buffers carry the data from the forwarded clock into the
core clock. The physical-to-logical remap, descrambling, pattern compare with
error counters and flit reassembly onto the RDI follow.

The block sends and receives one flit every four cycles in each direction.
Without stalls, the transmit and receive latencies are each at most 5 core
cycles.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Enters
     - Drives
   * - ``clk_core``
     - 1.0 ns
     - north edge at the east corner, from the die clock spine
     - RDI, transmit path, buffer read side, compare, training, registers,
       sideband router
   * - ``clk_rx``
     - 1.0 ns
     - south edge at the module centre, forwarded by the electrical PHY
     - receive capture registers, buffer write side
   * - ``clk_sb``
     - 5.0 ns
     - south edge at the west end
     - sideband serializer and deserializer, far side of both sideband queues

The three clocks are asynchronous. ``clk_rx`` is the partner's transmit clock.
Both dies take their clocks from the package reference, so ``clk_rx`` has the
average frequency of ``clk_core`` and an unknown, slowly moving phase. The
lane buffer absorbs that movement, and an overflow is reported as a link
error.

Each domain has an active-low reset (``rst_core_n``, ``rst_rx_n``,
``rst_sb_n``). Its synchronizer in that domain clears two flops at once and
passes their output through two more plain flops, so that the domain sees its
reset assert and release only at clock edges (DR-16). All other flops have a
synchronous reset from that output, because no ASAP7 scan flop has an
asynchronous reset. A clock gate is forced open while its domain is in reset,
so that the synchronous reset reaches the flops behind it. The other two
domains see a one-domain reset through synchronizers, and each asynchronous
FIFO that crosses the domain flushes both pointers in a handshake before it
restarts.

A port accepts nothing while the logic behind it is in reset. ``pl_trdy`` is
gated by the synchronized reset itself, so it falls at the same edge as the
reset reaches the transmit path. The configuration interface has its own
registered ready output, ``pl_cfg_rdy``, which is low during a core reset.
While it is low the adapter sends nothing and drops partial packets and
credits, and both sides start again with empty buffers and full credits when
it rises (DR-17).

``clk_rx`` runs only while the partner forwards it, and the link does not wait
for it before mainband training. From RESET the link trains the sideband and
exchanges parameters without ``clk_rx``. The partner then runs its forwarded
clock free during training, the receive domain leaves reset on its first
edges, and the first mainband receive step waits for the buffer flush under
the 8 ms timeout. A reset of the ``clk_core`` or ``clk_sb`` domain alone takes
the link to RESET, and the partner follows when the sideband handshake
restarts. A reset of the ``clk_rx`` domain alone in ACTIVE flushes the lane
buffer and starts RETRAIN.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - as in the clock table
   * - ``shift``
     - 1
     - 1
     - all three at 10 ns

Data path
---------

In x32 each beat gives each of the 32 logical lanes one 16-bit word. In x16 a
beat fills lanes 0 to 15 for two cycles, and the RDI accepts a beat every
other cycle. Each logical lane has a 23-bit LFSR, seeded as in the UCIe
Specification r1.0, Chapter 4, which advances 16 bits per word sent. The
training pattern is the scrambled zero word. The byte mapping, polynomial and
seeds are given in the Hornero-LPHY interface specification.

Transmit
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Logic before the register
     - Band
     - Loaded at edge
   * - T1
     - none (RDI beat, 512 bits)
     - north, under the RDI pins
     - 0, the edge that accepts the beat
   * - T2
     - x32 or x16 interleave, scrambling or pattern
     - north
     - 1
   * - T3
     - reversal and half select, a 3:1 mux spanning the width
     - middle
     - 2
   * - T4
     - repair shift (3:1), valid and track words
     - south strip, at the pins
     - 3

The electrical PHY samples the first lane word of a beat at edge 4, so the
transmit latency is 4 cycles against the limit of 5. In x16 the second word of
a beat leaves one cycle later and reaches 5. The spare stage therefore exists
in x32 only, and a stage added for timing must not lengthen the x16 path.

Lane position *q* takes logical lane *q*, 31-*q*, or 15-*q* below 16 and
*q*-16 from 16. These three sources cover x32 and both x16 halves, with and
without reversal, because reversed wiring puts position *q* on the partner's
position 31-*q*.

Physical lanes 16 and 17 are the redundant pair at the module centre. Up to
two failed lanes are repaired by shifting the lanes between a failure and the
centre one place toward it. Below the centre a physical lane *p* takes
position *p*, *p*-1 or *p*-2, above it *p*-2, *p*-1 or *p*, and the redundant
lanes choose among four sources. Pattern phases pass through the repair in
force, so the lanes that it leaves without a position are idle and masked in
the compare, and the redundant lanes are checked by the lane ID step.
``tx_clk_en`` falls after the valid lane has been idle for the number of
cycles in a register, unless free-running mode is set.

Receive
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Logic before the register
     - Band
     - Loaded at edge
   * - W
     - none (capture on ``clk_rx``, 34 x 16 and valid), then one write per
       valid beat
     - south strip, at the pins
     - ``clk_rx``
   * - R0
     - flit start (read address common to the nine macros)
     - south macro row
     - -1, sampled by the macros at 0
   * - R1
     - macro read, about 250 ps (estimate)
     - south, beside each macro
     - 1
   * - R2
     - repair undo and half select
     - middle
     - 2
   * - R3
     - descrambling, x16 beat merge
     - north, under the RDI pins
     - 3

Receive latency counts from edge 0, at which the macros sample the read
address, to edge 4, at which the adapter samples ``pl_data``. That is 4 cycles
in x32, and 5 in x16, where R3 waits for the second word of a beat. The limit
is 5.

Lane buffer macro *k* holds physical lanes 4\ *k* to 4\ *k*\ +3. The ninth
holds lanes 32 and 33 and, in its upper 32 bits, the entry's tag (its number
within the flit and a last-entry flag). A word that is not written while flits
are delivered, for a valid-pattern error or an overflow, closes the buffer
until the next flush and starts a retrain, since a dropped entry would shift
every later flit. All nine share one write address on
``clk_rx`` and one read address on ``clk_core``, so only two Gray pointers
cross. The read side starts a flit only when the synchronized write pointer
shows the flit's last beat stored (4 entries in x32, 8 in x16). It then reads
the flit on consecutive cycles, and ``pl_valid`` is low between flits. The RDI
cannot stall ``pl_data``, so reads do not wait inside a flit, and overflow is
the only buffer error. The electrical PHY deskews the lanes.

The pattern compare reads the 34 physical lanes at R1, before the repair undo,
so that a failure is found by its physical number. It has ``COMPARE_LANES``
units (17 to 34, planned 34), each with a reference LFSR, and a
saturating error counter for each physical lane. With 17 units, lanes 0 to 16
and then 17 to 33 are compared in two phases, which doubles the compare time
and leaves the flit throughput unchanged.

Sideband
--------

A sideband message is a 64-bit header and 32 or 64 bits of data, padded to 64.
Each 64 bits is a packet, and each packet is followed by a gap of 32 zero
bits, one bit per ``clk_sb`` cycle, so a message takes 192 cycles (0.96 us).
The transmit queue (written on ``clk_core``, read on ``clk_sb``) and the
receive queue each hold 32 messages of 138 bits in three 32x46 macros. Their
addresses are divided into three rings, for training messages (8 entries),
register completions (8) and requests (16), each with its own pointers and
credits, so that a blocked class never stops another (DR-13). Credits are link
state. A sender holds the credits of each ring of the partner's receive queue,
and the receiver returns them as its core side pops messages, all three counts
in the next header or in a credit-only message built without a queue entry.
SBINIT messages are built by the serializer and consumed by the deserializer
without queue entries or credits. On SBINIT both dies empty both queues, and a
sender reloads its credits (8, 8 and 16) only when the partner's SBINIT
message confirms an empty receive queue.

The router on ``clk_core`` fills the transmit queue from training,
register completions and adapter messages from ``lp_cfg``, in that priority,
and delivers each received message to training, the registers or ``pl_cfg``.
The message formats are in the Hornero-LPHY interface specification.

Training
--------

The training state machine steps through RESET, SBINIT, MBINIT (parameter
exchange, lane-ID check and reversal detection, repair), MBTRAIN (pattern
compare, repair or degrade), LINKINIT (RDI bring-up), ACTIVE, L1 and L2 (entry
and exit by ``lp_state_req`` and a sideband handshake), RETRAIN and
TRAINERROR. Each step is a sideband request and response with the partner,
under an 8 ms timeout held in a register. The message protocol, with both
queues and the credits, is model-checked in Murphi (``make model``). The
state sequence and the RDI states are given in the
Hornero-LPHY interface specification.

Registers
---------

The registers are reached only by configuration read and write packets, either
from the adapter on ``lp_cfg`` or from the remote die over the sideband. One
access is served per cycle, and when both arrive in the same cycle the remote
one goes first. They hold the link settings (timeout, idle count of the
forwarded clock, compare length and error limit, forced x16, use of the
redundant valid), the trained configuration, the error flags and the error
counters. Addresses and fields are listed in the Hornero-LPHY interface
specification.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro (kit view)
     - Count
     - Use
     - Size (um)
     - Write / read clock
     - Power for IR
   * - ``fakeregfile_64x64``
     - 9
     - receive lane buffers, 16 flits deep
     - 8.36 x 28.0
     - ``clk_rx`` / ``clk_core``
     - 4 mW each
   * - ``fakeregfile_32x46``
     - 3
     - sideband transmit queue
     - 6.08 x 16.8
     - ``clk_core`` / ``clk_sb``
     - 1 mW each
   * - ``fakeregfile_32x46``
     - 3
     - sideband receive queue
     - 6.08 x 16.8
     - ``clk_sb`` / ``clk_core``
     - 1 mW each

The kit gives LEF and a typical-only Liberty view for these macros and no
GDS. They are black boxes in DRC and LVS, and their timing is derated by 10%
plus aging. The kit's Verilog has other ports than the LEF, so the testbench
uses models written from the LEF and Liberty (``tb/models``). Read data
follows ``rclk`` by 218 ps (typical), and each input needs 50 ps of setup and
of hold. All signal pins are on one edge, which is placed to face the logic.
The RTL reaches them only through ``lphy_ram_64x64`` and ``lphy_ram_32x46``,
with the write mask tied high.

Floorplan
---------

The outline is a rectangle of about 2:1 with its long edges north and south,
184 x 92 um at the first estimate. It is sized at first synthesis for 52%
starting utilization of the synthesized cells (scan flops counted) and the
macros, before any buffers are inserted. On the RTL at freeze this gave a die
of 196.182 x 99.360 um with a core of 194.022 x 97.200 um (run place-2100ba1).
The RTL since commit 09259fc gave a die of 196.128 x 99.360 um with a core
of 193.968 x 97.200 um (runs signoff-55dd04c and signoff-5049058, release
1.0). The RTL since commit 75ee84a has 137 cells more, which would need a die
of 196.506 um at 52%, over the die area limit, so the floorplan holds the
freeze outline of 196.182 x 99.360 um and starts at 52.1% (run
prove-e17eaa2).

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - West block
     - full height, about 35 um wide
     - training, registers, router, RDI configuration logic, six sideband
       macros in a 2 x 3 array (transmit queue below with its pins west,
       receive queue above, mirrored, with its pins east toward the ring
       heads), sideband serializer in the south-west corner
       beside the ``sb_`` pins
   * - North band
     - lane region, under the RDI pins
     - T1, T2, R3
   * - Middle band
     - lane region
     - T3, R2, compare units and LFSRs, by lane column
   * - Macro row
     - lane region, 28 um high, above the south strip
     - nine lane buffers, macro *k* near lanes 4\ *k* to 4\ *k*\ +3, read
       capture registers (R1) in the channel that its pins face
   * - South strip
     - lane region, along the south pins
     - T4 and W registers

The lanes fill the region east of the west block. Each logical lane *l* sits
over its default physical lane (*l* below 16, *l*\ +2 from 16) with RDI bytes
*l* and *l*\ +32 above it, so the x32 data path runs straight from north to
south. Only reversal, half select and the x16 interleave cross columns, each in
a stage of its own.

The ninth lane buffer holds lanes 32 and 33, whose two columns are narrower
than the macro. It is therefore placed against the east boundary with its
pins facing west, toward its read capture registers (DR-10 in the
Hornero-LPHY design review). The widths are derived below.

Clocking
--------

The ``clk_core`` root buffer sits at its pin at the north-east corner. A trunk
on M7 and M6 runs to the centre of the lane region, and an H-tree on M6 and M7
feeds 8 taps in 4 columns and 2 rows, each a tap buffer and a clone of it on
the same H-tree net that drive half of the tap's loads each. The root and
centre buffers are ``BUFx12f``, whose inputs load the nets before them less
than larger buffers would. Leaf trees are built below the
taps, and each clock gate stands with its tree's root buffer beside its tap. A
root that would then reach more than 35 um of wire to its leaf buffers moves,
with its gate, toward those buffers until it reaches no more than that, and
the gate's clock input takes the rest of the distance as one load on the tap's
net. The global router leaves some nets above the leaves on M4 and M5 although
their layer range is M6 and M7 (23 of 361 in the global route of run
int-0f6cd71), and a root that drove 58 um of such wire to eight leaf buffers
read 145 to 164 ps of slew against the 120 ps limit (run int-0f6cd71). At
least 90% of the trunk wire from the root to the last tap level lies on M6 and
M7, which ``make check-trunk`` checks on the finished layout. The insertion
budget is 350 ps and the skew limit 80 ps. Skew is measured at SS with the
derates, and the tree is built for 40 ps or less without derates (DR-8).

The macro clock pins are hung early against the registers that launch their
inputs. Each pin has a buffer of its own beside the macro, hung on an ungated
clock net behind as many delay buffers as its offset needs, and the flow aims
at 20 to 30 ps early on its placement estimate. The clock stage then routes
the finished trees globally and reads the offsets on those wires: a pin that
reads under 30 ps early loses the delay buffer at the head of its chain, about
27 ps, and a pin without one hangs as early as its net allows. Routed pins
read from 23.0 ps less to 7.8 ps more early than on the placement estimate,
and from 10.9 ps less to 7.8 ps more than on the clock stage's global route
(runs prove-ba30dfb and prove-c51d085), so the placement estimate alone let
pins fall under the window's lower end. The macro clock buffers join their
nets after the tree's buffers are sized, so each buffer that drives such a net
is sized up again where the new loads take its slew over the tree's 50 ps aim
at SS. The early clock takes part of the macros' 50 ps hold off the write data
at FF and gives the read path time (DR-7). Hold buffers are added where the
margin is not enough. The routed paths of run signoff-aec1c63 allow each pin
up to 194.4 ps early at SS (estimate), and hold at FF into its write inputs
sets its own lower end (derived under *Window from the routed paths*). The
clock check therefore fails a pin that is less than 10 ps or more than 194.4
ps early, and reports the pins outside 20 to 30 ps. The designed early clock
of the macros is reported apart from the skew of the flops.

Clock gates (``lphy_clock_gate``, test enable from ``scan_en``) are placed per
stage and 4-lane group of the data path and for the LFSRs. Control outputs
and FIFO pointers are not gated.

``clk_rx`` runs from its pin at the south centre along an M6 trunk in the
south band to the capture registers and the write clocks of the lane buffers.
``clk_sb`` has a root buffer beside its pin and a small local tree in the
south-west corner.

Power
-----

Followpins on M1 and M2, straps on M5 and M6, sparse M7 straps every 21.6 um,
an M8 mesh and M9 straps under the bumps carry ``VDD`` and ``VSS``. Each macro
has its own straps up to M8: M5 every 1.08 um, M6 every 2.7 um and M7 every
4.32 um over it, joined to its M4 power pins, so that the macros' current
rises in place instead of crowding the few core straps over them (run
ir-grid). The M8 mesh is 2.0 um wide at a 5.4 um pitch. Signals stay on M2 to
M7. The grid is fed at the chiplet's micro-bumps, with one VDD and one VSS
bump in each tile of about 30 x 30 um, as source points on the M9 straps.
Because the block is repeated four times along the die edge, the tile width
must be the block width divided by a whole number, so that all copies see the
bumps at the same place (DR-9). Static IR drop is at most 2.5% on each rail,
and IR is analysed with the bump sources at those tile positions.

Scan
----

There are 16 mux-D chains of ``SDFH`` flops, which have only a QN output, so
the chains invert. The flow swaps in ``SDFHx1``, and the repair at placement
may size a flop that drives a long wire up to ``SDFHx4``; from the clock tree
on every flop keeps its size. Each chain stays inside one clock domain, so no
lockup latches are needed. The chains are balanced within each domain, 13 on
``clk_core``, 2 on ``clk_rx`` and 1 on ``clk_sb``, a split set from the flop
counts at first synthesis that the stitching stage checks. The flow swaps
flops to scan flops after the floorplan and stitches the chains by placement
after global placement. Once the clock tree is built, the clock stage
restitches each domain's chains down the tree ahead of hold repair, so that
the flops of one leaf net follow each other and a link between leaf trees runs
from a late branch to an early one. Every chain keeps its domain and its
length within one flop. This took the hold buffers on shift paths at the clock
stage from 1,905 in run prove-6d1fab6 to 8 in run scan-leaf. Reset
synchronizers stay out of the chains. The stages of a synchronizer stay in
order and never end a chain. In ``test_mode`` the synchronized resets follow
the reset pins.

Flow
----

The flow runs each stage in an OpenROAD session of its own, at fixed thread
counts (4, and 8 for routing), and writes a database after each. Every stage
gives the same database on every run from the same input, so a rebuild from
the same commit gives the released layout. Cells are not mirrored
after legalization, because ``optimize_mirroring`` flipped a different set of
cells on each run. The wire capacitance of M2 to M7 in the estimates before
routing is fitted to the parasitics extracted from a detailed route.

The clock tree is built and balanced in the clock stage alone. Global routing
and each ECO round record the clock nets and clock cells and stop if a repair
changed one. The ECO repairs in rounds, each routed and extracted in a
session of its own and checked at SS, TT and FF. A round is kept only if it
leaves fewer failing endpoints and slew and capacitance pins than the database
that it started from, and the stage keeps the best checked database.

Constraints
-----------

There is one SDC per mode (``flow/sdc/lphy_func.sdc``,
``flow/sdc/lphy_shift.sdc``), in ps and fF. Timing is checked at SS
(0.63 V, 100 C), TT and FF, with setup and hold at each corner.

.. list-table::
   :header-rows: 1

   * - Derate
     - Late
     - Early
   * - Cells (5% OCV and 6% aging late)
     - 1.11
     - 0.95
   * - Nets
     - 1.05
     - 0.95
   * - Macros (typical-only view, 10% and 6% aging late)
     - 1.16
     - 0.90

Setup uncertainty is 30 ps on ``clk_core`` and ``clk_rx`` and 150 ps on
``clk_sb``. Hold uncertainty is 8 ps on all clocks. Maximum transition is 120
ps on data nets and 60 ps on clock nets. SLVT cells may make up at most 28% of
the instances, and LVT is not limited.

Port budgets count from the mean clock arrival at the port registers. Inputs
are driven by ``BUFx2_ASAP7_75t_L`` and outputs load 5 fF. The budgets of each
port group are listed in the Hornero-LPHY integration notes.

Gray pointers and synchronized controls are bounded by
``set_max_delay -ignore_clock_latency`` of one period of the faster clock,
with ``set_false_path -hold``. No clock groups or full false paths are used
between domains, and each crossing keeps a bound.

Derivation of sizes and margins
-------------------------------

Core area
~~~~~~~~~

The first estimate counts the cells that synthesis produces, with scan flops,
and the macros:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - Scan flops (``SDFHx1``, 1.35 x 0.27 um)
     - 10,000
     - 3,600
   * - Logic cells (about 0.1 um2 each)
     - 25,000
     - 2,500
   * - ``fakeregfile_64x64`` (8.36 x 28.0 um)
     - 9
     - 2,107
   * - ``fakeregfile_32x46`` (6.08 x 16.8 um)
     - 6
     - 613
   * - Total
     -
     - 8,820

At 52% utilization the core is 8,820 / 0.52 = 16,960 um2. A 2:1 outline of
that area has a height of (16,960 / 2)^0.5 = 92 um and a width of 184 um. The
repair, hold and clock buffers (about 8,000 cells, 700 um2) are not counted,
because synthesis does not produce them. They take placement to about 56%.

These figures are an estimate. The first synthesis replaces them with the
counted cell area, and the outline is then set again for 52%. At the same time
``COMPARE_LANES`` is set within 17 to 34 to come nearest to the estimated
50,000 placed instances (about 35,000 synthesized cells at 34). The value is
17, the lowest of the range (run record Setting COMPARE_LANES). On the RTL of
release 1.0 run signoff-5049058 synthesized 43,537 cells with 9,259 flops and
placed 54,217 instances, 8.4% above the estimate, with 60,625 logic instances
at the end. No function is added or cut to meet the estimate, and the design
stays at that size.

Lane pitch and macro row
~~~~~~~~~~~~~~~~~~~~~~~~

The lane region is 184 - 35 = 149 um wide. A lane column carries 33 south pins
(16 of ``tx_data``, 16 of ``rx_data``, one of ``tx_lane_en``), and the centre
group carries 82 (``clk_rx``, ``tx_clk_en`` and five 16-bit valid and track
words), which is the width of 2.5 lane columns. The region therefore holds
36.5 columns, and the lane pitch is 149 / 36.5 = 4.1 um. In the layout of run
signoff-55dd04c the lane pins span 155.8 um from x = 36.2 to 192.0 um, and the
pitch is about 4.27 um.

Macros 0 to 7 each stand over four lane columns, 16.3 um, which leaves 7.9 um
beside the 8.36 um macro for its channel of read capture registers. Macro 4
also spans the centre group and has 10 um more. The nine macros take
9 x 8.36 = 75 um of the 149 um row. Lanes 32 and 33 give only
2 x 4.1 = 8.2 um for the 8.36 um ninth macro and no channel. It is placed
against the east boundary, where it overhangs lane 31 by about 0.2 um, with
its pins facing west toward the channel between it and macro 7.

Clock insertion
~~~~~~~~~~~~~~~

From the ``clk_core`` pin at the north-east corner to the centre of the lane
region is about 120 um (75 um west, 46 um south). The H-tree adds about 80 um
to its farthest tap (37 um and 19 um across, 23 um down). That is about 200 um
of route, and the budget takes 300 um to allow for detours and for growth of
the outline at first synthesis.

The table gives the budget against the clock stage of two runs, measured by
the method of ``make check-clock`` on the placed database (clock wires
estimated as M6), along the path of the latest register. Run prove-6d1fab6
has the leaf trees of the tree builder below each gate, as the flow builds
them. Run leaf-sbroot tried a level of three cells below each tap instead (a
root buffer beside the tap and leaf buffers at the centroids of clusters of 16
registers), which the flow does not keep because it read worse after routing
(run record Level below the clock taps).

.. list-table::
   :header-rows: 1

   * - Part
     - Budget at SS with aging (ps)
     - prove-6d1fab6 (ps)
     - leaf-sbroot (ps)
   * - Trunk and H-tree, about 300 um on M6 and M7, tap buffer included
     - 180
     - 209.8
     - 223.4
   * - Balancing buffer ahead of the gate
     - none
     - 30.9
     - 32.8
   * - Clock gate
     - 30
     - 33.4
     - 27.6
   * - Leaf tree
     - 100
     - 86.3
     - 70.6
   * - Total, against 350
     - 310
     - 360.4
     - 354.5

The trunk and H-tree take 30 to 45 ps more than their budget. Each of their
five cells takes 29 to 46 ps at SS with the derates, and the tap buffer's
delay grows with the number of gates on its tap (38 ps with 13, 50 ps with
27). The gate balance then puts a buffer of about 30 ps ahead of gates whose
registers arrive early, up to the latest register before balancing, so that
the latest register of both runs sits behind a balancing buffer. The earliest
register of run leaf-sbroot reads 312.4 ps late (176.8 to its tap, 49.7 for the
tap, 31.1 for the gate and 54.7 below it). The clock stage misses the 350 ps
limit by 10.4 ps in run prove-6d1fab6 and by 4.5 ps in run leaf-sbroot, and
the 40 ps margin is not there.

Skew with derates
~~~~~~~~~~~~~~~~~

Flops in the east and west halves share only the root, the trunk repeater and
the centre buffer, and path-based pessimism removal takes the derates off
that part. The plan took it as 68 ps, and it is 122 ps late at the clock stage
of run leaf-sbroot, where the credit is 20.9 ps. The rest of the tree, about
230 ps on the latest register's path, is derated 1.11 on the late side and
0.95 on the early side, a spread of up to 0.16 x 230 = 37 ps. Taking 0.16 on
the whole path overstates the wire part, which is derated only 1.05.

The table gives the planned cases and the measured ones. Nominal skew is the
latest less the earliest register with the derates set to 1, and the skew at
SS is that of ``make check-clock``. The clock stage is estimated from
placement, and the routed rows read the extracted parasitics of the detailed
route.

.. list-table::
   :header-rows: 1

   * - Case
     - Nominal skew (ps)
     - Derate spread (ps)
     - Skew at SS (ps)
   * - Tree built for 50 ps
     - 50
     - 34
     - 84, fails 80
   * - Tree built for 40 ps
     - 40
     - 34
     - 74
   * - 40 ps with a clock gate on the late side (240 ps unshared)
     - 40
     - 38
     - 78
   * - Clock stage of run prove-6d1fab6
     - 51.1
     - 30.3
     - 81.4, fails 80
   * - Clock stage of run leaf-sbroot
     - 48.6
     - 29.6
     - 78.2
   * - Detailed route of run prove-6d1fab6
     - 66.4
     - 29.4
     - 95.8, fails 80
   * - Detailed route of run leaf-sbroot
     - 70.0
     - 28.7
     - 98.7, fails 80
   * - Detailed route of run sbroot-base, the tree of prove-6d1fab6
     - 58.9
     - 29.1
     - 88.0, fails 80

The tree is therefore built for 40 ps or less without derates, and skew is
measured in the derated SS run. Neither run reaches 40 ps. The measured
derate spread, about 30 ps, is below the planned 34 to 38 ps, so a tree that
reads 48.6 ps without derates still meets 80 ps at the clock stage, by 1.8 ps.
Routing adds 8 to 21 ps of nominal skew, so no tree here meets 80 ps routed.

Macro hold with early clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros have 1,050 timed inputs (78 on each 64x64 and 58 on each 32x46,
with the write mask tied). A macro input must hold for the macro clock offset
plus the 50 ps hold plus the 8 ps hold uncertainty after the launching edge.
An ``SDFHx1`` launching over a short wire gives about 52 ps at FF.

.. list-table::
   :header-rows: 1

   * - Macro clock
     - Hold needed after launch (ps)
     - Margin at FF (ps)
   * - 60 ps late
     - 60 + 50 + 8 = 118
     - -66 on all of them (about 2,000 delay cells to repair)
   * - 20 ps early
     - -20 + 50 + 8 = 38
     - 14
   * - 30 ps early
     - -30 + 50 + 8 = 28
     - 24

The margins are estimates because the 50 ps hold comes from the typical-only
view.

Window from the routed paths
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make macro-window`` times the paths of each macro clock pin on the routed
build that you name with ``MACRO_WINDOW_BUILD=<build>/lphy``. It runs one
corner per OpenROAD session, with the corner's cell views, the func
constraints and their derates, OCV and the extracted wires. For each of the 30
pins it reports the offset as the clock check measures it at that corner, the
worst setup and hold slack into the macro's inputs and out of its outputs, and
the hold buffers on the worst hold path into it. It then adds the mean delay
of one clock delay buffer (``BUFx2``) to the pin's own buffer and times the
pin again, which gives the change of each slack per ps of offset. The flow
sets the offsets with the same buffers, so the slopes hold for any change that
it makes below the clock pins that the macro shares with its launching
registers.

Within one corner, hold into a macro and setup out of it change by 1.00 ps per
ps of offset, because they use the late clock at the macro pin, as the offset
does. Setup into a macro and hold out of it change by 0.86 ps, because they
use the early clock (0.95 / 1.11). In run signoff-aec1c63 one delay buffer
moved the offset by 27.1 ps at SS, 19.5 ps at TT and 14.9 ps at FF, so 1 ps of
SS offset is 0.72 ps at TT and 0.55 ps at FF. The table gives the figures of
run signoff-aec1c63 against the SS offset that the clock check reports. Each
bound is the SS offset at which the worst of the 30 pins reaches zero slack,
and a negative lower bound means that the macros could be clocked that late.
The slacks into the macros agree with the sign-off timing of the run at each
corner. All figures are estimates, because the macro timing rests on the
typical-only view.

.. list-table::
   :header-rows: 1

   * - Run signoff-aec1c63 (estimate)
     - SS
     - TT
     - FF
   * - Offset of the 30 pins at the corner (ps)
     - 15.1 to 39.3
     - 7.2 to 35.1
     - 2.6 to 33.9
   * - Worst setup into the inputs (ps)
     - +170.9
     - +389.9
     - +513.3
   * - Worst hold into the inputs (ps)
     - +52.0
     - +23.5
     - +4.0
   * - Worst setup out of the outputs (ps)
     - +587.6
     - +626.6
     - +647.7
   * - Worst hold out of the outputs (ps)
     - +138.2
     - +150.9
     - +156.4
   * - Hold into and setup out of the macros, per ps of SS offset
     - +1.00
     - +0.72
     - +0.55
   * - Setup into and hold out of the macros, per ps of SS offset
     - -0.86
     - -0.61
     - -0.47
   * - Lower bound from hold into the inputs (ps)
     - -18.8
     - 3.4
     - 26.2
   * - The same without the hold buffers on the inputs (ps)
     - 14.4
     - 38.5
     - 66.3
   * - Upper bound from setup into the inputs (ps)
     - 236.5
     - 671.1
     - 1,127.5
   * - Upper bound from hold out of the outputs (ps)
     - 194.4
     - 278.5
     - 365.2

In that run the lower bound is set by hold at FF into the write inputs, which
the capture registers and the sideband deserializer launch over short wires.
On the write clock of lane buffer 5 (39.3 ps early at SS, 33.9 ps at FF), the
hold check compares the register's early clock with the macro's late clock and
gives back only 13.0 ps for the tree that they share, so the macro is clocked
just 8.0 ps ahead of the register in that check. The input must hold for
-8.0 + 50 + 8 = 50.0 ps after the launching edge. The register gives 31.9 ps of
clock to Q and 13.3 ps of wire, 45.2 ps against the planned 52 ps, and a hold
buffer adds 12.0 ps, which leaves +7.2 ps. Hold repair put buffers on the
worst hold paths of 180 of the 1,050 timed inputs, 144 of them write inputs.
Without them, the write inputs of receive queue macro 0 would need an SS
offset of 66.3 ps. That figure is approximate, because the wires around a
removed buffer would change too.

The upper bound is set by hold at SS out of transmit queue macro 2, whose read
data into the queue head registers have +138.2 ps. Setup into the inputs
allows 236.5 ps on the write inputs of transmit queue macro 1. The read
address from R0 has +484.2 ps into lane buffer 1 at SS, which allows 604 ps.
Setup out of the outputs, the read path below, only gains from an earlier
clock.

The routed paths therefore allow each macro clock up to 194.4 ps early at SS
(estimate). The lower end is each pin's own: 26.2 ps for the write clock of
lane buffer 5, which sits at 39.3 ps. In run signoff-aec1c63, 24 of the 30
pins lie at 26.2 ps or more. The other six (the read clocks of lane buffer 0,
receive queue macro 2 and transmit queue macros 0 and 1, and the write clocks
of transmit queue macros 0 and 2, 15.1 to 24.1 ps early) meet hold because
their launching paths are longer. Their own lower bounds are 3.7 ps or less.
Note that the write clocks of the lane buffers and the receive queue hang
behind no delay buffer, so a larger offset for them needs an earlier tap,
where the shared tree and its credit change and the slopes above no longer
apply.

Read path
~~~~~~~~~

The macro read takes 218 ps typical, which the 1.16 derate makes 253 ps at SS.
Against the clock of its R1 registers, the macro clock is at least 20 ps early
and the read data travel about 10 ps of wire. The data reach R1 about
243 ps after the R1 clock edge, and must arrive by 1000 - 30 (uncertainty) -
40 (setup) = 930 ps, which leaves about 690 ps. On the address side, R0 must
reach the nine macros across the 149 um row within 1000 - 30 - 1.16 x 50 = 912
ps, less the offset by which the macro clocks are early. Both figures are
estimates that rest on the typical-only macro view.

Transmit T3 and T4 span
~~~~~~~~~~~~~~~~~~~~~~~

The reversal mux in T3 takes its farthest source from the other end of the
lane region, about 145 um from lane 31 to position 0. On M4 (20 ohm and 0.19
fF per um) that wire has about 40 ps of distributed delay. With clock to
output, a driver, the 3:1 mux, setup and uncertainty, the path comes to about
250 ps of the 1,000 ps cycle at SS (estimate). The wider cost is routing.
Each T2 bit fans out to its three positions over one tree that crosses the
centre line once, so 512 transmit wires cross it, and the R2 half select adds
256. These 768 wires take
about 40% of the roughly 2,000 horizontal M4 and M6 tracks over the north and
middle bands.

T4 takes at most two lane columns sideways (8 um), or up to four sources near
the centre for the redundant lanes. Its wire runs from the middle band across
the 28 um macro row to the south strip, about 45 um, on the vertical layers M5
and M7 above the macros' M1 to M4 obstruction. No buffer can be placed over
the macro row, so T3 drives that wire directly. After T4 the outputs leave
1000 - 350 - 30 = 620 ps inside the block for clock to output and the wire to
the pin.

Throughput
~~~~~~~~~~

A flit is 256 bytes, 2,048 bits. In x32 the RDI moves 64 bytes per cycle, so
a flit takes 4 cycles at 1.0 GHz, and 2,048 bits / 4 ns = 512 Gb/s in each
direction. On the lanes the same rate is 32 lanes x 16 bits per cycle. In
x16 a flit takes 8 cycles (256 Gb/s). The workload run of the testbench
reports ``FIGURE tx_gbps`` and ``FIGURE rx_gbps``, counting 2,048 bits for
each flit after the first of a steady burst over the time from the first flit
to the last.

IR drop
~~~~~~~

At the estimated outline the tile width is 184 / 6 = 30.7 um, and the
92 um height holds 3 rows of tiles, so the block has 18 VDD and 18 VSS bumps.
The limit of 2.5% on each rail is 17.5 mV at the typical 0.7 V supply of the
power run. The macros draw 9 x 4 + 6 x 1 = 42 mW, 60 mA at 0.7 V. The 36 mW
of the lane buffers lies under the five southern tiles of the lane region,
about 7 mW or 10 mA per bump from the macros alone. The logic current comes
from the workload run. With the bump at the tile centre, the farthest point of
a tile is about 22 um from it, and the grid must keep the drop from the M9
source to that point within 17.5 mV. If the width changes at first synthesis,
the tile becomes the new width divided by the whole number that brings it
nearest 30 um.

At the freeze outline (196.182 x 99.360 um, run prove-e17eaa2) the tile is
196.182 / 6 = 32.697 um wide and 99.360 / 3 = 33.120 um high. In each tile the
VSS bump stands at a quarter of the tile width and the VDD bump at three
quarters, at mid-height. The M9 straps are laid out to match: one VSS and one
VDD strap, 4.0 um wide, under each column of bumps, so the M9 pitch of each
net is the tile width. Each bump is taken as a 15 um pad and is fed at three
points on its strap, at its centre and 5 um above and below.
``flow/scripts/bumps.tcl`` writes these points from the power grid into
``signoff/lphy.bumps.toml``, and the flow check fails if the committed map and
the grid disagree.