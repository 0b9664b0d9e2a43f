Hornero-LPHY integration notes
==============================

Hornero-LPHY (level ``lphy``, top module ``lphy_top``) is a hard block of
196.182 x 99.360 um. The chiplet carries four copies of it along the
die-to-die edge. Each copy has its die-to-die adapter abutting on the north
edge and its electrical PHY on the south edge, and takes ``clk_core`` from the
die's clock spine at its north-east corner. The ports are specified in the
Hornero-LPHY interface specification, and the design behind them in the
Hornero-LPHY plan. Layout figures below name the run that produced them: the
clock latencies, the *Views* and the *Sign-off status* come from run
prove-21f0544 (release 1.6, layout commit 21f0544; ``signoff`` passes, but
``make check-clock`` fails: not signed off), the outline
from run prove-e17eaa2, which has the same one, and the rest from earlier
runs. Figures that involve a register-file macro rest on its typical-only
views and are estimates.

Outline and pins
----------------

In run prove-e17eaa2 the die area is 196.182 x 99.360 um, the outline of the
RTL freeze, and the core is inset by 1.08 um on every side (194.022 x 97.200
um). Every signal
pin is a 0.024 x 0.240 um rectangle on the die edge, on the 0.048 um track
grid of its layer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Content, west to east (south to north on the west edge)
   * - North
     - M5
     - 1,128
     - RDI control and configuration (x 2.268 to 34.908 um), the RDI data
       by lane column (x 36.204 to 191.964 um), then ``clk_core``,
       ``rst_core_n``, ``rst_rx_n`` and ``rst_sb_n``
   * - South
     - M5
     - 1,209
     - sideband group, physical lanes 0 to 16, centre group, lanes 17 to 33
   * - West
     - M4
     - 34
     - scan chains 15 to 0, ``scan_en``, ``test_mode``
   * - East
     - none
     - 0
     -

``VDD`` and ``VSS`` are pins on the M9 straps (see *Power*).

South edge
~~~~~~~~~~

The south pins follow the bumps of the electrical PHY. Within a lane the bits
run in ascending order, so ``tx_data[16p]`` is the westmost pin of lane *p*.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins, west to east
     - x of the pin centres (um)
   * - Sideband
     - ``clk_sb``, ``sb_tx_data``, ``sb_tx_valid``, ``sb_rx_data``,
       ``sb_rx_valid``
     - 5.388, 9.996, 14.604, 19.164, 23.772
   * - Lane *p*, 0 to 16
     - ``tx_data[16p+15:16p]``, ``rx_data[16p+15:16p]``, ``tx_lane_en[p]``
     - lane 0 from 36.156 to 40.284, then about every 4.27 um to lane 16
       at 104.556 to 108.684
   * - Centre
     - ``clk_rx``, ``tx_clk_en``, ``tx_valid``, ``tx_rvalid``, ``tx_track``,
       ``rx_valid``, ``rx_rvalid`` (each 16 bits, ascending)
     - 108.828 to 119.292, ``clk_rx`` at 108.828
   * - Lane *p*, 17 to 33
     - as lanes 0 to 16
     - lane 17 from 119.436 to 123.564, then about every 4.27 um to lane 33
       at 187.836 to 191.964

Physical lanes 16 and 17 are the redundant pair beside the centre group. On
the north edge each logical lane *l* has its bytes *l* and *l*\ +32 of
``lp_data`` and then of ``pl_data`` directly above its default physical lane
(*l* below 16, *l*\ +2 from 16), so the adapter connects straight down. The
exact position of every pin is in the LEF abstract.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Source
     - Pin
   * - ``clk_core``
     - 1.0 ns
     - die clock spine
     - north edge, x 192.876 um, 3.25 um from the north-east corner
   * - ``clk_rx``
     - 1.0 ns
     - forwarded by the electrical PHY
     - south edge, x 108.828 um, at the centre group
   * - ``clk_sb``
     - 5.0 ns
     - sideband clock of the chip
     - south edge, x 5.388 um, at the west end

The three clocks are asynchronous to each other. ``clk_rx`` runs only while
the partner die forwards it, and the block works with it stopped until
mainband training.

Each copy builds its own ``clk_core`` tree from a root buffer at its pin, so
the spine must reach four pins, one at x = 192.876 um from the origin of each
copy. Balance the spine against the block's insertion delay to its port
registers, because the port budgets below count from their mean arrival:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean ``clk_core`` arrival at the 2,167 port registers (ps)
     - Largest spread from that mean (ps)
   * - SS
     - 293.5
     - 19.5
   * - TT
     - 221.5
     - 16.9
   * - FF
     - 181.0
     - 15.2

These are figures of the sign-off clocks check of run prove-21f0544 (release
1.6), with the derates in, and they are the same in ``shift``, where 2,166
``clk_core`` port registers count. Over all 8,076 ``clk_core`` registers the
clock check of the same run (``make check-clock``) found late arrivals from
306.1 to 351.9 ps at SS and a skew of 85.2 ps, so the tree still misses the
350 ps insertion delay of the plan by 1.9 ps and its 80 ps skew by 5.2 ps.
For ``clk_rx`` the mean arrival at its 574 port registers is 199.6 ps at SS
and 122.6 ps at FF, and at the 6 port registers of ``clk_sb`` 178.3 and 109.5
ps. The Liberty models include these latencies in their arcs.

Reset sequence
~~~~~~~~~~~~~~

``rst_core_n``, ``rst_rx_n`` and ``rst_sb_n`` are active low. Each can be
asserted asynchronously and alone, and no order between the domains is
needed. Bring a copy up as follows:

#. Drive ``test_mode`` and ``scan_en`` to 0 and all three resets low before
   any clock starts.
#. Start ``clk_core`` and ``clk_sb``. ``clk_rx`` may stay stopped.
#. Hold ``rst_core_n`` and ``rst_sb_n`` low for at least two edges of their
   own clocks, then release them. ``rst_rx_n`` can be released at the same
   time. A receive reset given while ``clk_rx`` is stopped is held in its
   synchronizer and still gives the receive domain two edges of reset when
   the partner starts forwarding the clock in training.
#. ``pl_cfg_rdy`` rises at the fifth ``clk_core`` edge after ``rst_core_n``
   rises. Training then starts on its own, and the link comes up to Active
   once the adapter requests Active on ``lp_state_req``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain sees it assert
     - Domain leaves reset
     - Effect of that reset alone
   * - ``rst_core_n``
     - second ``clk_core`` edge after the pin falls (``pl_trdy`` falls),
       registers and ``pl_cfg_rdy`` at the third
     - fifth ``clk_core`` edge after the pin rises
     - training to RESET, both sideband queues flushed, the partner retrains
       from RESET
   * - ``rst_rx_n``
     - second ``clk_rx`` edge after the pin falls
     - fifth ``clk_rx`` edge after the pin rises
     - lane buffer flushed and closed, a retrain in Active
   * - ``rst_sb_n``
     - second ``clk_sb`` edge after the pin falls
     - fifth ``clk_sb`` edge after the pin rises
     - sideband restart, training to RESET, the link retrains from SBINIT

The other domains see a reset at once through a status flop, whether or not
its clock runs. The full rules are in the interface specification, *Clocks
and resets* and *Resets of one domain*, and the adapter's part in
*Configuration interface across a core reset*.

Mode pins
~~~~~~~~~

``test_mode`` and ``scan_en`` are static mode pins:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - as above
   * - ``shift``
     - 1
     - 1
     - all three at 10 ns

Change ``test_mode``, and so switch between the modes, only while all three
clocks are stopped. With ``test_mode`` at 1 each synchronized reset is taken
straight from its pin through a multiplexer, so that the tester controls the
resets. A change of ``test_mode`` at a ``clk_core`` edge can let that
multiplexer pulse the receive reset for an instant, as the synthesized
netlist did in zero-delay simulation, and the receive domain then goes
through a reset. Only the two modes above are constrained, so no capture
cycle at speed is timed.

Placing the four copies
-----------------------

Place the four copies in orientation N (R0), in a row along the die edge,
with the channel for the west pins between neighbours (see *Reaching the
west pins*, which gives the copy pitch). Do not mirror a copy. The M9 straps
are not symmetric, so a mirrored copy puts its ``VSS`` straps under the
``VDD`` bumps.

Keep-outs
~~~~~~~~~

- The abstract obstructs M1 to M9 over the whole outline except a strip
  1.08 um wide along the east edge (x 195.102 to 196.182 um). Route nothing
  of the chip over the block, and connect only at the pins.
- The east strip is the core margin. In the GDS of run signoff-e49c99d it
  holds no shape of the block on any layer except the cell boundary.
- The supply bumps over the block land on its M9 straps. Place no other bump
  over the block.
- The adapter and the electrical PHY meet the block at its north and south
  pins. Their pins must stand at the same x positions.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Followpins on M1 and M2,
straps on M5, M6 and M7, denser straps over each macro, and a top mesh carry
them. The top mesh is an M8 mesh 2.0 um wide at a 5.4 um pitch, joined to
4.0 um M9 straps that stand under the bumps. Signal routing uses M2 to M7
only, so M8 and M9 carry no signal.

The bump tile repeats with the block. Over one copy the chiplet's micro-bumps
form 6 x 3 tiles of 32.697 x 33.120 um in run prove-e17eaa2, the die width
divided by 6 and the height divided by 3, with one ``VSS`` and one ``VDD``
bump in each tile:

.. list-table::
   :header-rows: 1

   * - Pin
     - M9 straps, x of the centres (um)
     - Bumps
   * - ``VSS``
     - 8.174 + 32.697 *k*, *k* = 0 to 5, on the 1 nm grid
     - at a quarter of each tile width
   * - ``VDD``
     - 24.522 + 32.697 *k*, *k* = 0 to 5, on the 1 nm grid
     - at three quarters of each tile width

Each strap runs from y = 1.071 to 98.289 um, and the bumps stand at
y = 16.560, 49.680 and 82.800 um, so each copy has 18 ``VDD`` and 18 ``VSS``
bumps. ``flow/scripts/bumps.tcl`` writes the feed points of these bumps from
the power grid into ``signoff/lphy.bumps.toml``, three points 5 um apart on
the strap under each 15 um pad, and CI fails if the committed map and the
grid disagree. Align the 6 x 3 tiles to the origin of each copy, so that
every copy finds its bumps over its own straps (DR-9 in the Hornero-LPHY
design review). The bump row therefore breaks at each channel between copies,
where the last ``VDD`` bump of one copy and the first ``VSS`` bump of the
next stand 16.349 + 1.674 = 18.023 um apart instead of 16.349 um, in run
prove-e17eaa2.

With the sources at these bumps, the static IR drop inside the block is
1.71% on ``VDD`` and 1.82% on ``VSS`` (12.0 and 12.7 mV at the typical
0.7 V) against the block's share of 2.5% on each rail, in run prove-b6b3edf
of release 1.2 (estimate). The power of that run is 156.0 mW per copy on the
workload at TT, 111.8 mW of it in the macros (estimate). Drop in the bumps,
the package and the chip's own grid is not in these figures, so you must
budget it at chip level.

Port budgets
------------

The budget is the delay allowed outside the block, counted from the mean
clock arrival at the port registers given above. Each input is driven by
``BUFx2_ASAP7_75t_L`` and each output loads 5 fF. The minimum delay outside is
0 for all groups, and the budgets are the same in ``func`` and ``shift``.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Ports
     - Clock
     - Budget outside
   * - RDI inputs
     - north
     - ``lp_*``
     - ``clk_core``
     - input 0.40 ns
   * - RDI outputs
     - north
     - ``pl_*``
     - ``clk_core``
     - output 0.45 ns
   * - Lane outputs and electrical PHY controls
     - south
     - ``tx_*``
     - ``clk_core``
     - output 0.35 ns
   * - Lane inputs
     - south
     - ``rx_*``
     - ``clk_rx``
     - input 0.35 ns
   * - Sideband
     - south, west end
     - ``sb_*``
     - ``clk_sb``
     - 2.0 ns each way
   * - Scan
     - west
     - ``scan_*``
     - the clock of the chain
     - 30% of the period each way (3.0 ns in ``shift``)

Scan
----

There are 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, each in one
clock domain. The scan flops have only an inverting output, so a chain with an
odd number of flops inverts its data. Reset synchronizers are not in the
chains. The chains of the final netlist, each passed by a shift simulation
in run signoff-e49c99d (``make check-scan``), are:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - ``scan_out``
     - ``scan_in`` y (um)
     - ``scan_out`` y (um)
   * - 0
     - ``clk_core``
     - 620
     - true
     - 87.564
     - 90.348
   * - 1
     - ``clk_core``
     - 620
     - true
     - 81.948
     - 84.732
   * - 2
     - ``clk_core``
     - 619
     - inverted
     - 76.332
     - 79.116
   * - 3
     - ``clk_core``
     - 620
     - true
     - 70.716
     - 73.500
   * - 4
     - ``clk_core``
     - 619
     - inverted
     - 65.100
     - 67.932
   * - 5
     - ``clk_core``
     - 620
     - true
     - 59.484
     - 62.316
   * - 6
     - ``clk_core``
     - 619
     - inverted
     - 53.868
     - 56.700
   * - 7
     - ``clk_core``
     - 620
     - true
     - 48.300
     - 51.084
   * - 8
     - ``clk_core``
     - 619
     - inverted
     - 42.684
     - 45.468
   * - 9
     - ``clk_core``
     - 620
     - true
     - 37.068
     - 39.852
   * - 10
     - ``clk_core``
     - 619
     - inverted
     - 31.452
     - 34.236
   * - 11
     - ``clk_core``
     - 620
     - true
     - 25.836
     - 28.668
   * - 12
     - ``clk_core``
     - 619
     - inverted
     - 20.220
     - 23.052
   * - 13
     - ``clk_rx``
     - 300
     - true
     - 14.604
     - 17.436
   * - 14
     - ``clk_rx``
     - 300
     - true
     - 8.988
     - 11.820
   * - 15
     - ``clk_sb``
     - 592
     - true
     - 3.420
     - 6.204

``scan_en`` is at y = 93.132 um and ``test_mode`` at 95.964 um. All 34 pins
are on M4 at x = 0.

Reaching the west pins
~~~~~~~~~~~~~~~~~~~~~~

The scan and test pins stay on the west edge, where the block's requirements
place them and the floorplan check in CI holds them. The west edge of every
copy but the westmost faces the east edge of its neighbour, so the copies
must not abut. Abutted, the pins would touch only the neighbour's east strip,
which lies inside its outline and is closed to the north and south by the
adapter and the electrical PHY. Leave a channel of 1.674 um between
neighbours instead, and route the 34 nets in it as follows:

#. Leave each pin westward on M4, on the pin's own track, and go up to M5
   on the net's track in the channel.
#. Give ``scan_in[15]``, the southmost pin, the westmost track and each pin
   to the north the next track east, up to ``test_mode`` nearest the block.
   No M4 jog then crosses another net's M5 run.
#. Run every net north on M5 to the end of the channel, and on between the
   adapter copies to the chip's own logic. The adapter copies stand at the
   pitch of the block copies, because their pins meet the block's north
   pins, so the channel continues between them as long as the adapter is no
   wider than the block. The south end meets the electrical PHY at the
   die-to-die edge, so no net leaves that way.

The channel thus uses M4 and M5 only. All 34 nets pass its north end side by
side, so it needs 34 M5 tracks, and its width is derived as follows, with x
measured from the west edge of the copy whose pins it serves:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Basis
   * - West pins
     - 34
     - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en`` and ``test_mode``
   * - Pin spacing
     - 2.784 or 2.832 um
     - 95.36 um of edge / 34, on the 0.048 um M4 tracks
   * - M5 width, spacing and pitch
     - 0.024, 0.024 and 0.048 um
     - kit rules, tracks at 0.012 + 0.048 *n* um
   * - Track nearest the block
     - x = -0.036 um
     - 0.024 um clear of the copy's edge
   * - 34th track
     - x = -1.620 um
     - -0.036 - 33 x 0.048, wire edge at -1.632 um
   * - Width needed
     - 1.656 um
     - 1.632 + 0.024 spacing to the neighbour's edge
   * - Copy pitch
     - 197.856 um
     - 196.182 + 1.656 rounded up to 458 steps of 0.432 um
   * - Channel width
     - 1.674 um
     - 197.856 - 196.182, 34 usable tracks
   * - Four copies
     - 789.750 um
     - 4 x 196.182 + 3 x 1.674, against 784.728 um abutted

The step of 0.432 um is the least common multiple of the site width
(0.054 um) and the M1 to M5 track pitches (0.036 and 0.048 um). The copy
pitch is 458 such steps, so every copy lies on the site and track grid of the
first, and its pins stay on the chip's M4 tracks. The westmost copy needs the
same 1.674 um of free space west of its edge.

Whether the chip joins the chains of the four copies or takes each chain to
a test port of its own, each channel carries the 34 nets of one copy, so the
width holds for both. The block was timed with 5 fF on each output (see
*Port budgets*), but the M5 run of ``scan_out[15]`` from its pin at
y = 6.204 um to the north edge is 93.2 um, about 16 fF at the kit's
0.172 fF/um for M5, so you must time the scan nets at chip level on the
routed channel.

If the chip's bump array must stay uniform instead of breaking at each
channel (see *Power*), the channel must be a whole tile of 32.697 um. The
copy pitch is then 228.879 um, and the four copies take 882.819 um of the die
edge.

Views
-----

``make views`` copies or writes every view into ``build/views/`` once the
layout is streamed, and ``make views-check`` reads each one back and runs its
bad cases. On the views of run prove-21f0544 (release 1.6) the two scripts of
``make views-check`` read back the eleven files, and both bad cases (a
truncated SS model and a missing abstract) failed as they must. Timing the
netlist with the views' SPEF and SDC gave worst slacks of +77.5 ps setup and
+16.4 ps hold at SS in ``func`` and +5.0 ps hold at FF in ``shift``, against
+77.5, +16.4 and +4.7 ps in sign-off in the same run.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner and derates
   * - GDS
     - ``lphy.gds``
     - Layout on M1 to M9. The 15 register-file macros are references
       without layout, because the kit has no GDS for them.
   * - LEF abstract
     - ``lphy.lef``
     - Outline, signal pins with their layers, ``VDD`` and ``VSS`` on the M9
       straps, obstructions on M1 to M9 over all but the east strip.
   * - Netlist
     - ``lphy.v``
     - Flat Verilog of ``lphy_top`` with the RTL's bus ports, the clock trees
       and the stitched scan chains, without fill, decap and tap cells.
   * - SPEF slow and fast
     - ``lphy_slow.spef``, ``lphy_fast.spef``
     - One extraction of the routed block. The kit has a single set of RC
       rules, so the two files are the same.
   * - SDC per mode
     - ``lphy_func.sdc``, ``lphy_shift.sdc``
     - For SS (0.63 V, 100 C), TT and FF, written out as ``signoff`` reads
       them, with every pin list and every register that a port budget
       counts from named. Cells are derated 1.11 late (5% OCV and 6% aging) and 0.95
       early, nets 1.05 and 0.95, and the macros 1.16 and 0.90. Setup
       uncertainty is 30 ps on ``clk_core`` and ``clk_rx`` and 150 ps on
       ``clk_sb``, and hold uncertainty 8 ps. Times are in ps and
       capacitances in fF, the units of the kit's cell libraries, so you must
       read those first. In run signoff-55dd04c ``lphy_shift.sdc`` named
       other ``clk_core`` and ``clk_sb`` registers than sign-off counted
       from at SS, with late clock arrivals at SS within 4.2 ps of those.
       This was not checked again on later views, those of run
       prove-21f0544 included.
   * - Liberty SS, late
     - ``lphy_slow.lib``
     - SS, 0.63 V, 100 C, for setup. Written from the late delays of the
       extracted layout with the ``func`` constraints, without port drivers
       and loads. The model carries the 5% OCV and 6% aging derates, so you
       must not derate the block again at the top. The macro arcs are
       estimates.
   * - Liberty SS, early
     - ``lphy_slow_early.lib``
     - SS, for hold. The pins and arcs of ``lphy_slow.lib``, with every
       clock-to-output table timed on the early paths and every hold arc of
       an input timed on the early data and the late clock, under the same
       derates. Its setup arcs are those of the late model.
   * - Liberty FF, late and early
     - ``lphy_fast.lib``, ``lphy_fast_early.lib``
     - FF, 0.77 V, 0 C, written in the same way in timing runs of their own.

Each arc of a Liberty model has a single table, so each corner comes as a
pair of models. Read the late model for the max analysis and the early model
for the min analysis of the same corner, for example in OpenSTA:

.. code-block:: tcl

   define_corners ss ff
   read_liberty -corner ss -max lphy_slow.lib
   read_liberty -corner ss -min lphy_slow_early.lib
   read_liberty -corner ff -max lphy_fast.lib
   read_liberty -corner ff -min lphy_fast_early.lib

Setup checks at the top then take the late clock-to-output and setup arcs,
and hold checks the early clock-to-output and hold arcs. A top that reads the
late model alone times hold on a clock-to-output that is later than the
block's own early path, against a hold uncertainty of 8 ps. In run
prove-21f0544 that excess was 81.1 ps at SS and 44.5 ps at FF on the rising
``pl_data[0]``, and 201.1 ps at SS and 118.3 ps at FF on the falling
``pl_trdy``. The late model's hold arcs of the inputs also ask up to 8.4 ps
(SS) and 4.3 ps (FF) less than the block on the ``lp_*`` inputs, since they
come from annotated delays.

The driver of a clock port is not counted into the model arcs, and the top
adds its own. The models list ``VDD`` and ``VSS`` as inputs without
capacitance or arcs.

``make views-check`` compares the model arcs with the block's own timing at
SS and FF (``tests/views/arcs.sh``). It times a top that holds one instance
of the block with the corner's pair of models, the ``func`` clocks and 5 fF
on every output. It times the block's netlist with the views' SPEF and the
``func`` constraints with their derates, without the port drivers and the
clock uncertainty, and with every port budgeted from its clock alone. It
compares the following at each edge:

- the early and late clock-to-output of every output of ``pl_*``, ``tx_*``
  and ``sb_tx_*``,
- the hold and setup of every input of ``lp_*``, ``rx_*`` and ``sb_rx_*``,
  from the port's slacks,
- the hold and setup of 11 registered inputs along their paths, which the
  check reports beside 13 registered outputs.

An arc fails where it lies on the optimistic side of the block by more than
1.0 ps for an early arc or 2.0 ps for a late arc, that is an early
clock-to-output later than the block's early path, a late one earlier than
its late path, or an input arc that asks less hold or setup than the block.
The late model comes from annotated delays, which for cells with conditional
arcs lie up to about 1 ps from the timer's own, hence the wider late
tolerance against the setup uncertainty of 30 ps. The check must fail when a
top reads the late models for hold, and when it reads the early models for
setup, and these are its bad cases.

On the views of run prove-21f0544 the check passed at both corners. The
early clock-to-output lay at least 0.3 ps earlier than the block's early
path, and the input hold arcs equalled the block's to within 0.05 ps. The
late arcs lay at most 1.0 ps early on the outputs and 1.1 ps on the inputs
(``lp_*`` at FF). Both bad cases failed at both corners; the check's log
lists the first 20 failing arcs of each and not their count. The listed arcs at the
rising port edge, in ps, with the model less the block in the last two
columns:

.. list-table::
   :header-rows: 1

   * - Arc
     - Corner
     - Early model
     - Late model
     - Block early
     - Block late
     - Early difference
     - Late difference
   * - ``clk_core`` to ``pl_data[0]``
     - SS
     - 357.5
     - 440.2
     - 359.1
     - 440.4
     - -1.6
     - -0.2
   * - ``clk_core`` to ``pl_data[0]``
     - FF
     - 209.6
     - 255.0
     - 210.5
     - 255.3
     - -0.9
     - -0.2
   * - ``clk_core`` to ``pl_trdy``
     - SS
     - 408.0
     - 602.0
     - 408.5
     - 602.1
     - -0.5
     - 0.0
   * - ``clk_core`` to ``pl_trdy``
     - FF
     - 240.8
     - 352.9
     - 241.2
     - 353.2
     - -0.4
     - -0.3
   * - ``clk_core`` to ``tx_data[0]``
     - SS
     - 401.3
     - 493.4
     - 402.1
     - 493.5
     - -0.8
     - -0.1
   * - ``clk_core`` to ``tx_data[0]``
     - FF
     - 234.5
     - 285.1
     - 235.0
     - 285.3
     - -0.5
     - -0.2
   * - ``clk_sb`` to ``sb_tx_data``
     - SS
     - 257.2
     - 313.6
     - 257.6
     - 313.7
     - -0.5
     - -0.1
   * - ``clk_sb`` to ``sb_tx_data``
     - FF
     - 149.9
     - 180.6
     - 150.2
     - 180.8
     - -0.3
     - -0.2
   * - ``lp_data[0]`` hold and setup to ``clk_core``
     - SS
     - 200.6
     - -103.2
     - 200.6
     - -103.2
     - 0.0
     - 0.0
   * - ``lp_data[0]`` hold and setup to ``clk_core``
     - FF
     - 133.6
     - -78.0
     - 133.6
     - -78.0
     - 0.0
     - 0.0
   * - ``rx_data[0]`` hold and setup to ``clk_rx``
     - SS
     - 124.4
     - -55.5
     - 124.4
     - -55.5
     - 0.0
     - 0.0
   * - ``rx_data[0]`` hold and setup to ``clk_rx``
     - FF
     - 82.6
     - -42.4
     - 82.6
     - -42.4
     - 0.0
     - 0.0
   * - ``sb_rx_data`` hold and setup to ``clk_sb``
     - SS
     - 104.1
     - -42.7
     - 104.1
     - -42.7
     - 0.0
     - 0.0
   * - ``sb_rx_data`` hold and setup to ``clk_sb``
     - FF
     - 68.0
     - -33.5
     - 68.0
     - -33.5
     - 0.0
     - 0.0

Sign-off status
---------------

Release 1.6 is not signed off: ``signoff`` passes, but ``make check-clock``
fails on the ``clk_core`` insertion delay and skew in the table below. Run
prove-21f0544 ended ``SIGNOFF PASS`` with 28 checks passed; ``frozen``,
``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` do not apply
to it. Setup is met in both modes at every corner, +77.5 ps at worst at SS
on the path from ``lt_state[2]_reg`` to ``u_train.req_pend_q_reg``, and hold
+4.7 ps at worst at FF, on the input path from ``rx_data[286]`` to
``u_rx.captured[286]_reg``. No pin is over the 120 ps slew limit at any
corner in either mode. Power is 156.8 mW (estimate).

The block's own layout checks in the same run gave the following. The trunk
check passed with 9 trunk nets of 725.6 um, 98.2% of it on M6 and M7. The
layout check passed. Every scan chain passed its shift simulation, and the
gate-level reset check found no unknown output. Each of these checks failed
its bad cases as it must. The clock check (``make check-clock``) failed:

.. list-table::
   :header-rows: 1

   * - Item
     - Result in run prove-21f0544
     - Limit
   * - ``clk_core`` insertion and skew at SS
     - 351.9 ps and 85.2 ps (miss)
     - 350 ps and 80 ps
   * - Slew on clock nets at SS
     - every one of the 11,803 input pins within the limit, 54.4 ps at worst
     - 60 ps
   * - Macro clocks early
     - all 30 inside the window, from 17.0 to 49.8 ps; 22 of them outside
       the clock stage's aim of 20 to 30 ps
     - 10 to 194.4 ps
