Release 1.1, runs signoff-e49c99d and release-aeebfb1
=====================================================

Release 1.1 is commit aeebfb1. Run signoff-e49c99d is ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone of e49c99d whose ``build/`` started
empty, on a machine other than the one of release 1.0. Commit aeebfb1 adds
its ``runs/signoff.csv`` and the pending rows brought to its figures to
e49c99d and changes no flow input, and these records follow it. Run release-aeebfb1 is ``signoff run signoff/lphy.toml --release
--out build/signoff-release -j 10`` on that build with aeebfb1 checked
out, so that ``record`` compares the release with its own run. Flow stages
ran on 4 threads, detailed routing and the ECO's routes on 8, and the
sign-off run on 8 jobs, with trial runs beside them. From synthesis to GDS
the run took 3 hours 42 minutes, 43 minutes of it in detailed routing and 2
hours 17 minutes in the ECO, whose fourth round changed two cells and took
30 minutes, most of it in the router's passes.

Changes since release 1.0
-------------------------

The RTL is that of release 1.0. The flow changed in five places, each for a
cause that the records of release 1.0 and of run rebuild-f25525a name
(``runs/repeat_and_estimates.rst``):

- Cells are no longer mirrored after legalization. ``optimize_mirroring``
  flipped a different set of cells on each run from one database, and it was
  the only stage that did not repeat.
- Placement's repairs may size the scan flops (``SDFH`` sizes), which
  synthesis and every later stage keep to their size, and repair_design at
  placement and global routing keeps a slew and capacitance margin of 10%.
- The wire capacitance of M2 to M7 is fitted to the extracted parasitics of
  a routed run (``make rc-compare``), so that the repairs before routing see
  what routing will give.
- From the clock stage on, no repair changes a clock net or a clock tree
  cell. A guard records the tree after the clock stage, and global routing
  and each ECO round fail if they change it.
- The ECO judges every routed database, its last round's too, at SS, TT and
  FF on its own extracted parasitics, keeps a round only if it leaves fewer
  failing endpoints and pins, and writes only a checked database.

Flow
----

Synthesis gave 43,537 cells with 9,259 flops (``1_synth.v`` has the md5 sum
of run rebuild-f25525a, efbe1049...). Placement pulled 955 read capture
registers beside their macros and placed 55,011 instances, with a placed WNS
of +65.8 ps on ``clk_core`` and +87.2 ps on ``clk_rx``. ``10_place.odb`` has
the md5 sum of the placement of the same flow run on the other machine
(82336506...). The clock stage read, on placement parasitics::

   Clock clk_core: 8058 registers, insertion 336.6 to 385.3 ps, skew 98.6 ps, clock pin slew up to 41.0 ps at slow
   Clock clk_rx: 605 registers, insertion 205.0 to 234.9 ps, skew 55.9 ps, clock pin slew up to 52.6 ps at slow
   Clock clk_sb: 596 registers, insertion 206.2 to 221.7 ps, skew 53.5 ps, clock pin slew up to 28.6 ps at slow
   Macro clocks: 17 of 30 pins 20 to 30 ps early, all from 20.0 to 37.8 ps
   Clock buffers: 1455, 131 of them balancing gates
   Hold buffers: 5891, 2352 on scan shift paths, 3531 on functional paths, 8 at macro inputs

Global routing ended with no overflow, setup +13.7 ps at SS and hold +1.7 ps
at FF, and changed none of the 1,562 clock nets. Detailed routing ended with
no violation, setup +17.2 ps and hold -6.3 ps at FF on 27 endpoints. The
ECO's check of each routed database read, worst of SS, TT and FF:

.. list-table:: ECO of run signoff-e49c99d, each routed database checked at SS, TT and FF
   :header-rows: 1

   * - Database
     - Setup (ps)
     - Hold (ps)
     - Slew pins, SS / TT / FF
     - Cells changed, nets rerouted
     - Clock nets and cells changed
     - Router violations
   * - detailed route
     - +17.2
     - -6.3 (29 endpoints at FF)
     - 339 / 150 / 99
     - 
     - 
     - 0
   * - round 1
     - -6.9 (1 endpoint)
     - +4.5
     - 185 / 105 / 86
     - 440, 440
     - 0 of 1,562 nets, 0 of 1,559 cells
     - 120
   * - round 2
     - +17.1
     - +4.9
     - 55 / 45 / 38
     - 62, 62
     - 0, 0
     - 0
   * - round 3
     - +17.1
     - +5.0
     - 6 / 0 / 0
     - 12, 11
     - 0, 0
     - 0
   * - round 4
     - +17.1
     - +5.0
     - 6 / 0 / 0
     - 2, 1
     - 0, 0
     - 0


Round 4 did not improve on round 3 and was dropped, so ``14_eco.odb`` is
round 3's database. No round changed a clock net or a clock tree cell, and no
round split a clock net. Round 1's route stopped once with DRT-1231 on a pin
of ``u_sideband.u_router.remote_header[44]_reg`` and was routed again with 95
nets freed around that cell. It left 120 router violations, which round 2's
route cleared. A round is judged on timing and electrical figures only, so a
round with router violations can be kept. The six pins that remain at SS
are the output of ``u_sideband.rx_head[173]_reg``, an ``SDFHx1`` whose net
runs 39 um north and south, with the two buffers that the ECO put on it
(up to 178.6 ps), and the ``clk_sb`` port net, which the constraints' driving
cell (``BUFx2``) drives 10 um to the two root buffers of the ``clk_sb`` tree
(122.1 to 124.3 ps). The finish stage read setup +17.1 ps and hold +4.8 ps in
func, and hold +3.9 ps in shift, and wrote 127,215 instances at a
utilization of 62%.

Estimates against extraction
----------------------------

``make rc-compare`` on the build of signoff-e49c99d, after the run, compares
the estimates of one net in eight (5,329 signal nets) with the extracted
parasitics of its detailed route, as it did for run base-f25525a before the
capacitance fit:

.. list-table:: Estimated over extracted capacitance, before (base-f25525a) and after the fit (signoff-e49c99d)
   :header-rows: 1

   * - Layer
     - Placement, before
     - Placement, after
     - Global route, before
     - Global route, after
   * - M2
     - 1.00
     - 1.14
     - 1.34
     - 1.24
   * - M3
     - 1.01
     - 1.16
     - 1.17
     - 1.14
   * - M4
     - 0.82
     - 0.95
     - 0.98
     - 1.05
   * - M5
     - 0.86
     - 0.98
     - 0.93
     - 0.99
   * - M6
     - 0.76
     - 0.87
     - 0.88
     - 1.01
   * - M7
     - 0.78
     - 0.92
     - 0.78
     - 1.00
   * - all
     - 0.86
     - 1.00
     - 1.00
     - 1.06

The long nets on M6 and M7 now read within 1% at global routing and 8 to 13%
light at placement, against 12 to 24% light before, and the short nets on M2
and M3 read 14 to 24% heavy, which errs on the safe side. Fitted again on
this run, the capacitance per micron of M4, M6 and M7 is within 0.3% of the
values in use, M3 within 3%, M5 3.7% and M2 5.8% above them. Setup moved by
+3.5 ps from global to detailed routing (-28.8 ps in release 1.0), and
detailed routing left 588 slew pins at the three corners and no capacitance
violation, against 746 slew or capacitance violations at SS in release 1.0.

Sign-off
--------

The ``signoff run --record`` that ``make signoff`` started took 62 minutes
on eight jobs and ended::

   SIGNOFF FAIL lphy (not signed off): 23 passed; failed: clocks; open: routing, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its failing lines::

   FAIL  clocks       22 of 23 items passed
           fail pending/*: nothing fails under the pending row lphy:clocks: remove the row
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 6 pins over; worst wire27053/A 0.1786 ns (at most 0.12), load_slew27054/A 0.1765 ns (at most 0.12)
   OPEN  slack        40 of 42 items passed
           fail hold/func/FF: -0.000108 ns (at least 0), lp_stallack to u_train.stall_acked_q_reg/D; 1 of 19583 endpoints miss
   OPEN  routing      5 of 7 items passed
           fail rules/Metal_Spacing/M6: 9 in build/signoff/lphy/routing/violations.txt: clk_core_centre18818 and net26585 at 108.948 54.656 um, ...
           fail rules/Metal_Spacing/M7: 1 in build/signoff/lphy/routing/violations.txt: clk_core_tap_west18819 and net26104 at 37.600 25.552 um

``clocks`` fails only on the row that release 1.0 left in
``signoff/pending``: every clock item passes, and the clock pin slew is 41.3
ps at TT against 60. Commit aeebfb1 removes the row and brings the other
rows to this run. Setup is met in both modes at every corner, +37.9 ps at
worst at SS, and hold at SS and TT (+5.4 ps). The one hold miss is an input
path: sign-off budgets ``lp_stallack`` from the mean clock arrival, whose
reference register is clocked at 175.6 ps at FF, and the capturing register
``u_train.stall_acked_q_reg`` is clocked at 219.9 ps, so the path's 57 ps of
delay miss by 0.1 ps. The flow's final report read +4.8 ps on the same
constraints, and the difference was not traced. The slew misses are the net
of ``u_sideband.rx_head[173]_reg`` and the ``clk_sb`` port net named above.
The routing markers are on wires that the ECO routed: three of the four nets
(``net26580``, ``net26585``, ``net26592``) do not exist before the ECO, and
signoff's routing check passes on the detailed route that the ECO started
from (6 of 6 items, ``13_detail_route.odb`` of this run).

Port skew is 23.5 ps on ``clk_core`` at SS (at most 50). Power is 157.0 mW
and the static drop 1.82% (12.7 mV), both estimates. The bench passes all
eleven runs (16 of 16 items), coverage is 99.81% of lines and 99.11% of
branches, and 26 of 30 mutants are caught, 19 of 20 in control logic, with
the five survivors of release 1.0 (1, 4, 7, 13 and 102). Equivalence, LVS, crossings, power, IR
and the gate-level bench (22 of 22 items) pass, and the DRC sample of 40
windows has no marker outside the 18 rule classes that stock blocks break.
The run reads 521,177 um of wire and a cell area of 8,908.3 um2, and wrote
its figures to ``runs/signoff.csv``. ``lock`` was not applicable because the
clone has no lock folder beside it; ``signoff lock`` in the working tree
passes on the same limits file.

Own checks on the finished layout::

   Clock clk_core: 8058 registers, insertion 379.8 ps, skew 111.3 ps (late 318.5 to 379.8, early from 256.1, 12.5 ps shared credit)
   FAIL clk_core insertion delay 379.8 ps is over 350 ps
   FAIL clk_core skew 111.3 ps is over 80 ps
   17 macro clock pins are outside 20.0 to 30.0 ps early
   Trunk wire: 9 nets, 753.6 um, 95.0% on M6 and M7
   Layout check passed
   SCAN PASS, scan bad case: PASS, every fault failed the check
   gate xprop: PASS, gate xprop bad case: PASS, every fault failed the check

Every macro clock pin lies inside the routed window of 10 to 194.4 ps early
(12.4 to 37.1 ps), and 13 of 30 lie in the 20 to 30 ps aim. The layout check
reads 61,160 logic instances, all LVT, and 61.7% utilization.

Release bars
------------

Run release-aeebfb1 took 40 minutes on ten jobs, beside a CI rehearsal,
and ended::

   SIGNOFF FAIL lphy (not signed off): 25 passed; failed: routing, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

With ``--release`` nothing may be open, so routing, slack and electrical,
open in the record run, fail here with the same items (10 markers, hold
-0.1 ps at FF on ``lp_stallack``, six slew pins at SS). ``clocks`` passes (22
of 22 items) now that the stale row is gone, and ``record`` passes with 25
of 25 figures within 2% of the run's own ``runs/signoff.csv``. Every other
check gave the verdict of run signoff-e49c99d.

Release 1.1 against release 1.0
-------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - signoff-5049058 (release 1.0)
     - signoff-e49c99d (release 1.1)
   * - 1. Clock nets split or rerouted by the ECO
     - 6 split, 4 on the ring-head 1 tree
     - 0 of 1,562 clock nets and 0 of 1,559 clock cells changed in global routing and in each of the four rounds
   * - 2. Ring-head register slew
     - 25 pins over at SS, up to 173.8 ps, and 9 at TT and FF
     - 6 pins over at SS, up to 178.6 ps (``rx_head[173]`` and the ``clk_sb`` port net), none at TT or FF
   * - 3. Setup at global route, after detailed route
     - -33.1, -61.9 ps
     - +13.7, +17.2 ps
   * - 3. Slew or capacitance violations after detailed route
     - 746 at SS
     - 339 / 150 / 99 slew at SS / TT / FF, no capacitance
   * - 4. ECO rounds judged on their own route
     - rounds 1 and 2 at SS and FF, round 3 unchecked
     - every round at SS, TT and FF; round 4 dropped
   * - 4. Sign-off hold
     - -6.3 ps at FF on a scan path
     - -0.1 ps at FF on one input path
   * - 4. Hold buffers at the clock stage
     - 5,839, not classified
     - 5,891: 2,352 scan, 3,531 functional, 8 macro
   * - 5. ``clk_core`` at the clock stage
     - 315.7 to 356.0 ps, skew 81.8 ps
     - 336.6 to 385.3 ps, skew 98.6 ps (best attempt cts-taps 320.0 to 360.4 ps, 81.4 ps)
   * - 5. ``clk_core`` routed (``make check-clock``)
     - 424.4 / 156.0 ps
     - 379.8 / 111.3 ps
   * - 6. Routing markers of sign-off
     - 24
     - 10
   * - 7. Clock pin slew at TT
     - 2 pins over, up to 62.9 ps
     - 41.3 ps at worst
   * - Setup at sign-off
     - +4.0 ps
     - +37.9 ps
   * - Trunk on M6 and M7
     - 98.4% of 753.2 um
     - 95.0% of 753.6 um
   * - Macro clock pins in the window / in the aim
     - 30 / 9
     - 30 / 13
   * - Power, static drop (estimates)
     - 156.8 mW, 1.83%
     - 157.0 mW, 1.82%
   * - Placed instances, final instances
     - 54,217, 126,560
     - 55,011, 127,215
   * - Verdict
     - FAIL: slack; open routing, clocks, electrical
     - FAIL: clocks (stale pending row); open routing, slack, electrical

What failed or went unchecked
-----------------------------

- Slew over 120 ps at SS on six pins (``electrical``). The register
  ``u_sideband.rx_head[173]_reg`` stayed ``SDFHx1``: placement sizes the
  scan flops only where its estimate shows a miss, and its net, 39 um north
  and south, missed only once routed, when the ECO may no longer size scan
  flops. The ECO's two buffers on it leave 178.6 ps. The ``clk_sb`` port net
  reads 122.1 to 124.3 ps from the constraints' ``BUFx2`` driving cell to the
  tree's two root buffers 10 um away, and the ECO leaves clock nets alone.
- Hold -0.1 ps at FF on ``lp_stallack`` (``slack``), described above. Why
  the flow's report reads it 4.9 ps better was not traced.
- Ten spacing markers beside the trunk (``routing``), on nets that the ECO
  created or rerouted. Run eco-ndr gave the nets that the ECO rerouted a
  72 nm rule on M6 and M7 after global routing, in its first round, and left
  13 markers (run eco-ndr-gr, with the rule before global routing, had not
  finished global routing after 90 minutes and was stopped). That trial gave
  the rule only to nets that had wires before the round, and the nets that
  the repair created, such as ``net26585``, had none, so it does not settle
  whether the rule cures the markers.
- ``clk_core`` insertion and skew miss (``make check-clock``), 379.8 and
  111.3 ps routed against 350 and 80 ps. Fitting the wire capacitance raised
  the clock stage's own reading from 356.0 to 385.3 ps. Three attempts that
  differ in cause are recorded in ``runs/repeat_and_estimates.rst``; the best,
  cts-taps, reads 360.4 and 81.4 ps at the clock stage and is not in this
  release, because it changes the tree's taps and needs the plan's tables
  derived again and a review.
- Detailed routing left 339 slew pins at SS, against an aim of fewer than
  50. The ECO cleared all but six in three rounds.
- The clock stage added 5,891 hold buffers, 2,352 of them on scan shift
  paths. The skew between scan neighbours on different leaf trees was not
  measured, and stitching the chains by leaf cluster was not tried.
- The ECO judges a round on timing and electrical figures, not on the
  router's violations: round 1 left 120, which round 2 cleared.
- The DRC deck ran on 40 of the 200 windows, as in every run.
- The flow repeats stage by stage (``runs/repeat_and_estimates.rst``), and
  this run's synthesis and placement equal those of the same flow on the
  other machine byte for byte. The ECO stage was not run twice.
