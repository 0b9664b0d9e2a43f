Repeatable flow and wire estimates
==================================

Run base-f25525a is ``make route`` in a fresh clone of f25525a, the flow of
release 1.0, on a new machine of the same kind. Its netlist is the release's
(``1_synth.v`` md5 efbe1049), and it reproduced the release run
signoff-5049058 figure for figure through detailed routing: 315.7 to 356.0 ps
of ``clk_core`` insertion and 81.8 ps of skew at the clock stage, 1,477 clock
buffers and 5,839 hold buffers, -33.1 ps of setup after global routing, and
-61.9 ps of setup and -5.2 ps of hold after detailed routing. A rebuild of the
same commit on a third machine had given +7.7 ps after global routing instead.

Where the flow stops repeating
------------------------------

Each stage was run again on the database that the stage before it wrote, in a
session of its own at the flow's fixed thread counts (4, and 8 for routing),
and the written databases were compared byte for byte.

.. list-table::
   :header-rows: 1

   * - Stage
     - Runs
     - Result
   * - placement (``place.tcl``)
     - 3, from one ``9_scan_stitch.odb``
     - the same database (md5 a535ff21) each time
   * - clock tree (``cts.tcl``)
     - 3, from one ``10_place.odb``
     - three different databases; the logs differ only in the mirroring
       step at the end (22,347, 22,344 and 22,345 cells mirrored, HPWL after
       424,382.4, 424,381.5 and 424,381.8 um)
   * - clock tree without ``optimize_mirroring``
     - 2, from the placement of the new flow
     - the same database (md5 36354b05)
   * - global routing
     - 2, from one ``11_cts.odb``
     - the same database (md5 ee02e1c6)
   * - detailed routing
     - 2, from one ``12_global_route.odb``
     - the same database (md5 ab381318)

The placement logs of base-f25525a and of the rebuild on the third machine
differ in one line only, ``[INFO DPL-0020] Mirrored 18419 instances`` against
18420. That difference reaches global routing as 0.8 um of total
displacement, and the router then ran one more extra iteration
(``Start extra iteration 8/50``) and ended 3,059 vias apart, so that its
setup after repair came out 40.8 ps apart. ``optimize_mirroring`` is the
first step whose result changes between runs on the same input, so the flow
no longer mirrors cells, at a cost of about 1.5% of HPWL. Every other stage
repeats at its thread count. The ECO stage was not run twice; it runs
placement, repair and routing steps of the same kinds.

Estimates against extraction
----------------------------

``make rc-compare`` writes the placement and global-route estimates of every
net of the global-route database to SPEF, reads the routed length of each net
on each layer from the detailed route, and compares both with the extracted
parasitics on one net in eight (5,155 signal nets in base-f25525a). Nets are
grouped by the layer that carries most of their routed length.

.. list-table:: Estimate over extraction in run base-f25525a, kit values
   :header-rows: 1

   * - Layer
     - Nets
     - Mean routed length (um)
     - C, placement
     - C, global route
     - R, placement
     - R, global route
   * - M2
     - 1,106
     - 3.9
     - 1.00
     - 1.34
     - 0.57
     - 1.24
   * - M3
     - 1,690
     - 8.1
     - 1.01
     - 1.17
     - 0.66
     - 1.17
   * - M4
     - 1,355
     - 12.5
     - 0.82
     - 0.98
     - 0.81
     - 1.04
   * - M5
     - 562
     - 21.4
     - 0.86
     - 0.93
     - 1.10
     - 1.04
   * - M6
     - 353
     - 30.7
     - 0.76
     - 0.88
     - 1.25
     - 1.04
   * - M7
     - 89
     - 31.6
     - 0.78
     - 0.78
     - 1.46
     - 1.04
   * - all
     - 5,155
     - 11.8
     - 0.86
     - 1.00
     - 0.83
     - 1.11

The global-route estimate is right on average, but it reads the long nets on
M6 and M7 12 to 22% light and the short nets on M2 and M3 heavy, and the
placement estimate reads long nets 18 to 24% light. The long nets are the ones
that break the slew limit after routing and that the ECO then had to buffer.
A least-squares fit of each net's extracted capacitance to its routed lengths
gives the capacitance per micron of each layer:

.. list-table:: Capacitance per layer (fF/um)
   :header-rows: 1

   * - Layer
     - Kit
     - Fitted
   * - M2
     - 0.1845
     - 0.1679
   * - M3
     - 0.1540
     - 0.1517
   * - M4
     - 0.1894
     - 0.2102
   * - M5
     - 0.1716
     - 0.1829
   * - M6
     - 0.1761
     - 0.2108
   * - M7
     - 0.1470
     - 0.2038

The flow now takes the fitted capacitances for M2 to M7, and the placement
estimate's capacitance per micron divided by its ratio to the extraction
(0.1733 to 0.2013 fF/um), from a generated file that ``rc_compare.py
--write-tcl`` wrote from this run. Resistance stays at the kit's values. The
same fit of resistance puts 1.4 to 2.2 times the kit's values on each layer,
because it folds the vias into the wires, while the global-route estimate of
the nets' total resistance is within 4% of the extraction above M3. The
repairs at placement and after global routing keep 10% of the slew and
capacitance limits in hand for the scatter of single nets about these
averages. The comparison after the change is in the release 1.1 record.

The routing markers
-------------------

Signoff's routing check passes on the detailed route of base-f25525a (``signoff
run --only routing`` on ``13_detail_route.odb``, 6 of 6 items), so the
spacing markers beside the trunk nets of release 1.0 and the rebuild come
from the ECO's routes, not from the detailed router's first route. The check
notes that nets with a non-default rule are held to the LEF's spacing, 72 nm
beside a wire wider than 33 nm on M6 and M7. The ECO's incremental routes
leave 64 nm between a rerouted net and a trunk wire, two tracks from its
centre, which the detailed router's own check accepts.

ECO rounds
----------

Run eco-test applies the new ECO stage to the detailed route of
base-f25525a. With the repairs free to size the scan flops, round 1 resized 76
``SDFH`` flops; each resized flop was legalized to a new place and its clock
net rerouted, and the round's own check read:

.. code-block:: text

   Check of 13_detail_route at fast: setup 263.0 ps, hold -7.9 ps, 42 slew and 0 capacitance violations
   Check of 14_eco_round1 at fast: setup 263.2 ps, hold -18.0 ps, 147 slew and 0 capacitance violations

From the clock tree on, the repairs therefore keep the flops' size, and a
round that would reroute a clock net stops. Run again so, round 1 took setup
from -61.9 to -41.7 ps and the slew pins from 871 to 325 at the three corners,
but hold at FF from -7.9 to -9.5 ps, and a first rule that no figure may
worsen dropped it. A round is now kept when it leaves fewer failing endpoints
and pins. The rounds then read:

.. list-table:: ECO rounds of run eco-test, worst of SS, TT and FF
   :header-rows: 1

   * - Database
     - Setup (ps)
     - Hold (ps)
     - Slew pins, SS / TT / FF
     - Clock nets changed
   * - detailed route
     - -61.9
     - -7.9
     - 746 / 83 / 42
     - 
   * - round 1
     - -41.7
     - -9.5
     - 170 / 84 / 71
     - 0 of 1,584
   * - round 2
     - +7.7
     - -2.0
     - 55 / 30 / 27
     - 0
   * - round 3
     - +7.7
     - +4.9
     - 47 / 25 / 25
     - 0

Round 4 was stopped unfinished to free the machine for the release run.
Signoff's routing check on round 3 (run eco3-routing) finds 27 spacing
markers, 22 on M6 and 5 on M7, each between a trunk net of ``clk_core`` or
``clk_rx`` and a net that the ECO rerouted, against none on the detailed
route that the rounds started from.

Clock tree attempts
-------------------

The registers of ``clk_core`` reach their clock pin through 7 to 10 stages
from the port at the clock stage of base-f25525a: 490, 5,064, 3,039 and 196
registers, and 418, 6,120, 2,231 and 24 in the new flow before the
capacitance fit. The tree of receive-queue ring head 1 has a ``BUFx24`` root
that drives 16 ``BUFx12f`` spread over 68.1 by 22.9 um. The latest registers
(357.1 ps) are on the tree of ring head 0 and the earliest (313.6 ps) on a
compare unit of lane group 0, with 5,868 of the 8,058 registers between 320
and 340 ps.

Run cts-leaf gave the leaf trees a cluster diameter of 12 um, a cluster size
of 10 and ``-balance_levels``, for the wide leaf nets and the depth spread.
The ``clk_core`` figures came out unchanged (313.6 to 357.1 ps, 84.4 ps),
because the leaf trees are built one gate at a time below the taps. Run
cts-distance gave the tree builder a buffer distance of 20 um, for the long
root nets such as ring head 1's; it stopped in the upsizing step with
``[ERROR EST-0104] inconsistent parasitics state``. Neither change was kept.

The third cause is where the gates hang. The trunk splits its loads by place,
and a clock gate counted at its own pin, so a gate placed away from its
registers was hung on a tap far from them and then pulled beside that tap,
leaving its tree's root net to cross the distance. On the clock stage of run
signoff-e49c99d (``11_cts.odb``) the five latest gates lie 28
to 48 um in a straight line from the centroid of their registers: ring heads 1
and 2 (143 registers each, 385.3 and 381.9 ps at the latest), ring head 0 (72
registers, gate at 70.8, 41.2 um, registers around 23.5, 35.0 um), capture
unit 4 of the lane buffer and placement group 5 of the transmit path. Two runs
started from the placement of run signoff-e49c99d, with a clock gate counted at the
centroid of the registers below it, through its buffers and gates, when the
trunk splits its loads:

- Run cts-gates also put each gate, with its tree's root buffer, at that
  centroid where it lay more than 10 um from its tap (93 gates). The first
  balancing round read the latest register at 387.6 ps, against 371.8 ps in
  run signoff-e49c99d, because each tap net then runs out to every gate of its
  region, and the stage stopped when the macro clocks were hung
  back, with ``[ERROR EST-0104] inconsistent parasitics state``.
- Run cts-taps kept each gate beside its tap, as before, so that only the
  choice of tap changed. Its clock stage read::

     Clock clk_core: 8058 registers, insertion 320.0 to 360.4 ps, skew 81.4 ps, clock pin slew up to 40.8 ps at slow
     Macro clocks: 16 of 30 pins 20 to 30 ps early, all from 24.5 to 39.4 ps
     Clock buffers: 1333, 31 of them balancing gates
     Hold buffers: 5391, 1905 on scan shift paths, 3478 on functional paths, 8 at macro inputs

  against 336.6 to 385.3 ps and 98.6 ps, 1,455 clock buffers (131
  balancing) and 5,891 hold buffers (2,352 on scan paths) in run
  signoff-e49c99d. Setup at the clock stage read -3.4 ps on 6 endpoints, and global
  routing ended with no overflow, setup +24.8 ps and hold +2.1 ps (+13.7
  and +1.7 ps in run signoff-e49c99d), 64,195 instances, and none of its 1,440
  clock nets changed. Its detailed route read setup +1.7 ps and hold -4.5 ps
  on 51 endpoints (+17.2 and -6.3 ps on 27 in run signoff-e49c99d), with no
  violation, and was not taken further.

Run cts-taps is the best of the three attempts: 360.4 ps and 81.4 ps at the
clock stage, against the aim of 330 and 65 ps, with the leaf trees of
different depth and the wide ring-head trees left as they were. It changes
the taps of the tree, so it needs the plan's insertion and skew tables
derived again and a review against the requirements and the plan before it
is taken into the flow; release 1.1 is built without it.
