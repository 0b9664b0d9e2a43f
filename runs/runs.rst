Runs
====

Each row is one run of the flow. A run that decided something has a record
of its own beside this table. Clocks are ideal at placement, so the slack is
the placed estimate with scan flops, clock gates, the SS corner, 5% OCV, 6%
aging and the setup uncertainty in. Hold, overflow and DRC are not known
before clock tree synthesis and routing.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - ``COMPARE_LANES``
     - Synthesized cells (flops)
     - Placed instances
     - WNS ``clk_core`` / ``clk_rx`` / ``clk_sb`` (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2, utilization)
   * - place-cl34
     - 423a8e1 with the receive path being written
     - placement
     - 34
     - 43,915 (9,222)
     - 54,720
     - +127.1 / +101.7 / +2715
     - 0
     - not run
     - not run
     - not run
     - core 195.3 x 97.7, 55%
   * - place-cl17
     - the same RTL, ``COMPARE_LANES`` 17
     - placement
     - 17
     - 41,847 (8,814)
     - 51,854
     - +116.2 / +103.1 / +2727
     - 0
     - not run
     - not run
     - not run
     - 10,126 in core 191.6 x 95.6, 55%
   * - place-f9f37f7
     - f9f37f7
     - placement
     - 17
     - 41,925 (8,817)
     - 51,897
     - +104.3 / +112.2 / +2709
     - 0
     - not run
     - not run
     - not run
     - 10,126 in core 191.8 x 95.6, 55%
   * - place-fbab3c7
     - fbab3c7 (RTL of 3ea9374), from a clean clone, M9 straps under the bump map
     - placement
     - 17
     - 41,822 (8,821)
     - 51,876
     - +102.0 / +54.2 / +2725
     - 0
     - not run
     - not run
     - not run
     - 10,134 in core 191.8 x 95.6, 55%
   * - place-2100ba1
     - 2100ba1 (the fixes of DR-13 to DR-18)
     - placement
     - 17
     - 43,547 (9,258)
     - 54,284
     - +83.9 / +129.4 / +2717
     - 0
     - not run
     - not run
     - not run
     - 10,470 in core 194.0 x 97.2, 56% (52.0% at floorplan)
   * - place-rxmirror
     - 2100ba1 RTL, receive-queue macros mirrored to face east
     - placement
     - 17
     - 43,547 (9,258)
     - 54,101
     - +80.1 / +145.7 / +2723
     - 0
     - not run
     - not run
     - not run
     - 10,461 in core 194.0 x 97.2, 55% (52.0% at floorplan)
   * - cts-dev6
     - 3ea9374, placement of place-fbab3c7 without its bump-map grid, designed tree
     - clock tree
     - 17
     - 41,822 (8,821)
     - 59,455
     - +46.3 / +21.7 / +2683 at SS, tree built
     - 0
     - met at FF (worst +2.9 ps)
     - not run
     - not run
     - 10,960, 60%
   * - cts-3ea9374
     - the same placement, committed designed tree
     - clock tree
     - 17
     - 41,822 (8,821)
     - 58,753
     - +52.9 / +24.9 / +2683 at SS, tree built
     - 0
     - met at FF (worst +2.85 ps)
     - not run
     - not run
     - 60%
   * - route-dev
     - the same placement, stock tree
     - global route
     - 17
     - 41,822 (8,821)
     - 65,349
     - +14.0 / +10.5 / +2672 at SS
     - 0
     - met at FF (worst +4.8 ps)
     - none
     - 25,287 after the first detailed pass
     - 11,470, 63%
   * - route-319dba3
     - 2100ba1, ``make final`` at 319dba3 from an empty build folder
     - finished layout and GDS
     - 17
     - 43,547 (9,258)
     - 59,750 (126,599 with fill, decap and taps)
     - +10.1 / +103.7 / +2681 at SS, extracted
     - 0
     - -8.8 ps at FF on ``clk_core`` (2 endpoints)
     - none at global route
     - 0 after detailed route, 862 after the ECO
     - 11,600, 62%
   * - signoff-efc12bc
     - 2100ba1, ``make signoff`` on the files of efc12bc from an empty build folder
     - finished layout, GDS and full sign-off
     - 17
     - 43,547 (9,258)
     - 59,762 (126,655 with fill, decap and taps)
     - +36.7 / +110.9 / +2656 at SS, extracted
     - 0
     - met at every corner after two ECO rounds
     - none at global route
     - 0 after detailed route and after each ECO round by the router; 23,431 in signoff's check after the ECO
     - 11,603, 62%
   * - signoff-aec1c63
     - 2100ba1, ``make signoff`` on the files of aec1c63 from an empty build folder
     - finished layout, GDS and full sign-off
     - 17
     - 43,547 (9,258)
     - 59,801 (126,685 with fill, decap and taps)
     - +22.1 / +114.6 / +2650 at SS, extracted
     - 0
     - met at every corner after two ECO rounds
     - none at global route
     - 0 after detailed route and after each ECO round by the router; 13 in signoff's check
     - 11,609, 62%
   * - place-rxq
     - 09259fc, flow of 294eaf3 (every ring head behind a shared gate pulled beside its macro)
     - placement
     - 17
     - 43,564 (9,258)
     - 54,298
     - +84.8 / +89.4 / +2689
     - 0
     - not run
     - not run
     - not run
     - 10,473 in core 194.0 x 97.2, 56% (52.2% at floorplan)
   * - signoff-55dd04c
     - 09259fc, ``make signoff`` on the files of 55dd04c from an empty build folder
     - finished layout, GDS and full sign-off
     - 17
     - 43,564 (9,258)
     - 59,987 (126,273 with fill, decap and taps)
     - +7.4 / +6.7 / +2679 at SS, extracted
     - 0
     - met at every corner after three ECO rounds, +0.3 ps at worst
     - none at global route
     - 0 after detailed route and after each ECO round by the router; 9 in signoff's check
     - 11,507, 61%
   * - signoff-5049058
     - 268cee3 (release 1.0, commit 5049058), ``make signoff`` in a fresh clone from an empty build folder
     - finished layout, GDS, views and full sign-off
     - 17
     - 43,537 (9,259)
     - 60,625 (126,560 with fill, decap and taps)
     - +4.0 / +95.2 / +2676 at SS, extracted
     - 0
     - -6.3 ps at FF on one endpoint after three ECO rounds
     - none at global route
     - 0 after detailed route and after each ECO round by the router; 24 in signoff's check
     - 11,544, 61.2%
   * - cts-gatemove
     - 09259fc, the placement of signoff-55dd04c from global placement, with each clock gate of a pulled ring head moved to the middle of its registers
     - clock tree
     - 17
     - 43,564 (9,258)
     - 54,301
     - +84.8 / +89.4 / +2689 placed
     - 0
     - not run
     - not run
     - not run
     - 11,345, 60%
   * - base-f25525a
     - 268cee3 (f25525a, the flow of release 1.0), ``make route`` in a fresh clone on a new machine
     - detailed route
     - 17
     - 43,537 (9,259)
     - 54,217 placed
     - -61.9 / +95.3 / +2692 at SS, extracted
     - -703.0
     - -5.2 ps at FF
     - none at global route
     - 0 by the router and in signoff's routing check
     - 10,463 placed, 55%
   * - eco-test
     - the ECO stage of the new flow on the detailed route of base-f25525a
     - three ECO rounds
     - 17
     - 43,537 (9,259)
     - 
     - +7.7 at SS, extracted, worst of SS, TT and FF
     - 0
     - +4.9 ps at FF
     - 
     - 0 by the router; 27 in signoff's routing check
     - 
   * - signoff-e49c99d
     - the RTL of release 1.0 (commit e49c99d), ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone from an empty build folder
     - finished layout, GDS, views and full sign-off
     - 17
     - 43,537 (9,259)
     - 61,160 (127,215 with fill, decap and taps)
     - +37.9 / +63.7 / +2668 at SS, extracted
     - 0
     - -0.1 ps at FF on one input endpoint after three ECO rounds
     - none at global route
     - 0 after detailed route and after the kept ECO rounds by the router; 10 in signoff's check
     - 11,628, 61.7%
   * - eco-ndr
     - the ECO stage of e49c99d on the detailed route of signoff-e49c99d, the rerouted nets given a 72 nm rule on M6 and M7 after global routing
     - ECO round 1, then stopped
     - 17
     - 43,537 (9,259)
     - 
     - 
     - 
     - 
     - 
     - 356 by the router; 13 in signoff's check
     - 
   * - eco-ndr-gr
     - the same with the rule given before global routing
     - global routing of ECO round 1, stopped after 90 minutes
     - 17
     - 43,537 (9,259)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-gates
     - e49c99d, the clock stage from the placement of signoff-e49c99d, each clock gate on the tap nearest its registers and placed at their centroid
     - clock tree, stopped
     - 17
     - 43,537 (9,259)
     - 55,011 placed
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-taps
     - e49c99d, the clock stage from the placement of signoff-e49c99d, each clock gate on the tap nearest its registers and placed beside it
     - detailed route
     - 17
     - 43,537 (9,259)
     - 55,011 placed
     - +24.8 / +46.6 / +2686 at global route; +1.7 / +59.3 / +2679 after detailed routing, extracted
     - 0
     - +2.1 ps at FF at global route; -4.5 ps on 51 endpoints after detailed routing
     - none
     - 0 by the router
     - 11,663, 62%
   * - leaf-sbroot
     - 6d1fab6, the clock stage from the placement of prove-6d1fab6, a root and leaf buffers below each clock gate beside its tap and the ``clk_sb`` root beside its pin (run record Level below the clock taps)
     - detailed route
     - 17
     - 43,537 (9,259)
     - 55,011 placed
     - +9.3 / +38.8 / +2687 at global route; -10.8 / +53.0 / +2693 after detailed routing, extracted
     - 0 at global route; -30.4 after detailed routing
     - -5.9 ps on 8 endpoints at FF at global route; -7.6 ps on 47 endpoints after detailed routing
     - none
     - 0 by the router
     - 11,541, 61%
   * - sbroot-base
     - 6d1fab6, the clock stage from the placement of prove-6d1fab6, the ``clk_sb`` root beside its pin, the ``clk_core`` tree as in prove-6d1fab6
     - detailed route
     - 17
     - 43,537 (9,259)
     - 55,011 placed
     - +17.4 / +40.1 / +2688 at global route; -3.5 / +59.6 / +2691 after detailed routing, extracted
     - 0 at global route; -3.5 after detailed routing
     - +1.2 ps at FF at global route; -6.6 ps on 44 endpoints after detailed routing
     - none
     - 0 by the router
     - 11,666, 62%
   * - prove-0d7d1ab
     - 0d7d1ab, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone from an empty build folder, stopped during the ECO (run record Clock gate roots within reach)
     - detailed route
     - 17
     - 43,537 (9,259)
     - 55,011 placed
     - +12.0 / +43.2 / +2688 at global route; -2.8 / +62.7 / +2693 after detailed routing, extracted
     - 0 at global route; -3.8 after detailed routing
     - +4.4 ps at FF at global route; -2.7 ps on 2 endpoints after detailed routing
     - none
     - 0 by the router
     - 11,554, 61%
   * - split-base
     - 0d7d1ab, the clock stage from the placement of prove-0d7d1ab, a repeater below each tree root that reaches more than 35 um
     - clock tree, then stopped
     - 17
     - 43,537 (9,259)
     - 55,011 placed
     - 
     - 
     - 
     - not run
     - not run
     - 
   * - gates-base
     - 0d7d1ab, the clock stage from the placement of prove-0d7d1ab, each gate whose root reaches more than 35 um moved toward its loads
     - detailed route
     - 17
     - 43,537 (9,259)
     - 55,011 placed
     - +9.6 / +40.5 / +2689 at global route; +2.7 / +67.4 / +2691 after detailed routing, extracted
     - 0 at global route; 0 after detailed routing
     - +5.1 ps at FF at global route; -0.9 ps on 2 endpoints after detailed routing
     - none
     - 0 by the router
     - 11,551, 61%
   * - gates-hang
     - d0b8b5d, the clock stage from the placement of prove-0d7d1ab, gates-base with the buffers of the macro clocks' nets sized up
     - clock tree
     - 17
     - 43,537 (9,259)
     - 55,011 placed
     - +17.0 / +50.3 / +2690 at SS, tree built
     - 0
     - met at FF (worst +3.8 ps)
     - not run
     - not run
     - 
   * - prove-b6b3edf
     - b6b3edf, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone from an empty build folder, the record run of release 1.2 (run record Release 1.2)
     - finished, ``SIGNOFF PASS`` in the release run release-8e37c93; ``make check-clock`` fails: not signed off
     - 17
     - 43,537 (9,259)
     - 55,011 placed, 124,930 final
     - +11.8 / +38.6 / +2690 at global route; +8.7 / +62.7 / +2692 at the finish stage, +8.7 at sign-off
     - 0
     - +4.6 ps at FF at global route and at sign-off
     - none
     - 0 by the router and in sign-off's routing check
     - 11,564, 61%
   * - eco-repeat
     - b6b3edf, the ECO stage again on a copy of the detailed route of prove-b6b3edf
     - ECO
     - 17
     - 43,537 (9,259)
     - 124,930
     - +8.7 at SS, as prove-b6b3edf
     - 0
     - +5.0 ps at FF
     - 
     - 0 router markers; ``14_eco.odb`` equal to that of prove-b6b3edf
     - 11,564, 61%
   * - prove-75ee84a
     - 75ee84a, the RTL with the four port faults mended, ``make final`` in a fresh clone
     - global route, stopped (GRT-0116)
     - 17
     - 43,674 (9,279)
     - 55,256 placed
     - +96.7 / +84.6 / +2708 placed; +11.1 / +50.1 / +2685 at the clock stage
     - 0
     - +5.0 ps at FF at the clock stage
     - 374 (174 on M6), west of the sideband transmit queue
     - not run
     - core 194.346 x 97.200, die 196.506 x 99.360 (19,524.8 um2, over the limit)
   * - prove-e17eaa2
     - e17eaa2, the floorplan held to the freeze outline, ``make final`` in a fresh clone, then ``signoff run --record`` and ``make layout-checks`` with 8811cd4 checked out (run record *Release 1.3*)
     - finished; sign-off failed (equivalence, crossings, electrical, power and IR)
     - 17
     - 43,674 (9,279)
     - 55,265 placed, 124,125 final
     - +98.8 / +125.1 / +2726 placed; +50.0 / +84.9 / +2690 at global route; +77.2 / +91.3 / +2694 at the finish stage
     - 0
     - +5.0 ps at FF at global route, +4.5 ps at the finish stage
     - none
     - 0 by the router; 5 slew pins at FF on one gated clock root
     - 11,584, 61%
   * - prove-b737a92
     - b737a92, the ECO again on a copy of the detailed route of prove-e17eaa2, widening clock nets over the slew limit
     - ECO, not kept
     - 17
     - 43,674 (9,279)
     - 124,089 routed
     - +77.6 at SS after the round
     - 0
     - -7.4 ps at FF after the round
     - 
     - 0 router markers; the widened root read 179.0 ps at FF
     - 
   * - prove-cc6cfbf
     - cc6cfbf, the scan restitch reconnecting the scan output ports, ``make final`` in a fresh clone with stages 1 to 10 of prove-e17eaa2 (same inputs), then ``signoff run --record``, ``make -k layout-checks`` and ``make views-check`` (run record *Release 1.3*)
     - finished, release 1.3; sign-off failed on electrical alone
     - 17
     - 43,674 (9,279)
     - 55,265 placed, 124,216 final
     - +49.2 / +84.5 / +2693 at global route; +74.4 after detailed route; +74.6 at sign-off
     - 0
     - +5.0 ps at FF at global route, -2.9 ps after detailed route, +4.8 ps after the ECO and at sign-off
     - none
     - 0 by the router and in sign-off's routing check; slew over 120 ps on scan_out[12], scan_out[5] and, at FF, three loads of one gated clock root
     - 11,587, 61%
   * - exp-a
     - 8a222b6's clock stage in a working copy (the buffer insertion given the database object instead of the net name, which printed a warning and inserted the same buffers), stages 1 to 10 of prove-cc6cfbf, ``make final``, stopped in the ECO (run record *Release 1.4*)
     - ECO, stopped once the detailed route was read
     - 17
     - 43,674 (9,279)
     - 61,738 after the clock stage, 62,874 after global routing
     - +47.0 / +86.0 / +2690 at global route; +78.6 after detailed route
     - 0
     - +5.0 ps at FF at global route, -2.1 ps after detailed route
     - none
     - 0 by the router; routed clock nets up to 62.8 ps at SS; ``clk_core`` 351.2 / 85.7 ps
     - 11,611, 62% at global route
   * - exp-b
     - as exp-a, with a second split after the balance and the macro clocks
     - clock stage, stopped (EST-0104 after a second global route in one session)
     - 17
     - 43,674 (9,279)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - prove-8a222b6
     - 8a222b6, a buffer beside each scan output port and the clock nets below the taps split on a global route of the tree, ``make final`` in a fresh clone with stages 1 to 10 of prove-cc6cfbf (same inputs), then ``make views``, ``signoff run --record`` (with e06dac6's pending list), ``make -k layout-checks`` and ``make views-check`` (run record *Release 1.4*)
     - finished, release 1.4; ``SIGNOFF PASS``, 28 passed
     - 17
     - 43,674 (9,279)
     - 55,265 placed, 124,289 final
     - +47.0 / +86.0 / +2690 at global route; +75.0 after detailed route and the ECO (flow check); +78.6 at sign-off
     - 0
     - +5.0 ps at FF at global route, -2.1 ps after detailed route, +4.6 ps after the ECO and at sign-off
     - none
     - 0 by the router and in sign-off's routing check; no slew pin over 120 ps; clock nets up to 62.8 ps at SS
     - 11,617, 62%
   * - prove-base
     - 7ed02dc (the layout of 8a222b6), ``make place`` in a fresh clone with an empty build folder on this machine, then ``make cts`` (run record *Release 1.5*)
     - clock stage
     - 17
     - 43,674 (9,279)
     - 55,265 placed, 61,738 after the clock stage
     - +98.8 / +125.1 / +2726 placed; +33.2 / +89.8 / +2691 at the clock stage
     - 0
     - +4.6 ps at FF at the clock stage
     - not run
     - not run
     - 10,590, 56% placed; 11,384, 60% at the clock stage
   * - prove-ba30dfb
     - ba30dfb, each ``clk_core`` tap net shared between its tap and a clone of it, ``make final`` in a fresh clone with stages 1 to 10 of prove-base (same inputs), then ``make views``, ``signoff run --record`` with the lock beside it, ``make -k layout-checks`` and ``make views-check`` (run record *Release 1.5*)
     - finished, release 1.5; ``SIGNOFF PASS``, 28 passed
     - 17
     - 43,674 (9,279)
     - 55,265 placed, 124,329 final
     - +43.8 / +89.9 / +2692 at global route; +78.4 after detailed route and the ECO (flow check); +78.4 at sign-off
     - 0
     - +5.0 ps at FF at global route, +0.2 ps after detailed route, +4.9 ps after the ECO; +4.9 ps at sign-off
     - none
     - 2 by the router after detailed route, 0 after the ECO and in sign-off's routing check; no slew pin over 120 ps; clock nets up to 57.3 ps at SS
     - 11,623, 62%
   * - prove-c51d085
     - c51d085, macro clocks aimed at 25 to 35 ps on the estimate with a cost for sharing a net, ``BUFx12f`` root, centre, taps and clones; ``make final`` in a fresh clone with stages 1 to 10 of prove-ba30dfb (same inputs), stopped in the ECO (run record *Release 1.6*)
     - detailed route
     - 17
     - 43,674 (9,279)
     - 55,265 placed, 124,018 after detailed route
     - +43.9 / +90.5 / +2683 at global route; +73.2 / +100.6 / +2686 after detailed route
     - 0
     - -0.8 ps at FF on ``clk_sb`` at global route, +0.9 ps after detailed route
     - none
     - 0 by the router; ``make check-clock`` on the detailed route: clock nets up to 70.2 ps at SS, ``clk_core`` 354.1 / 85.4 ps, one macro clock 9.0 ps early
     - 11,589, 61% at global route
   * - prove-21f0544
     - 21f0544, macro clock offsets read on a global route of the finished trees and a delay buffer taken out under 30 ps, ``BUFx12f`` ``clk_core`` root and centre; ``make final`` in a fresh clone with stages 1 to 10 of prove-ba30dfb (same inputs), then ``make views``, ``signoff run --record`` with the lock beside it, ``make -k layout-checks`` and ``make views-check`` (run record *Release 1.6*)
     - finished, release 1.6; ``SIGNOFF PASS``, 28 passed
     - 17
     - 43,674 (9,279)
     - 55,265 placed, 124,146 final
     - +43.6 / +89.6 / +2687 at global route; +77.5 after detailed route and the ECO (flow check); +77.5 at sign-off
     - 0
     - +5.2 ps at FF at global route, +0.9 ps after detailed route, +4.8 ps after the ECO; +4.7 ps at sign-off
     - none
     - 0 by the router after detailed route and after the ECO, 0 in sign-off's routing check; no slew pin over 120 ps; clock nets up to 54.4 ps at SS
     - 11,601, 62%

In run place-2100ba1 the floorplan check failed on the three receive-queue
macros, whose new ring heads (DR-13) were placed on both sides of them. Run
place-rxmirror mirrors that row so that its pins face east; the third macro
still has 14 of its 80 capture registers on its west side (82.5% against the
90% target), which ``tests/flow/misses`` listed as a miss. Run place-rxq
pulls every ring head behind a shared gate beside its macro, after which all 80
lie on the pin side and the miss is dropped.

Runs outside the flow
---------------------

Run bench-2b26e07 is ``make bench`` and ``make bench-quality`` at -j 5 with
the bench of 2b26e07, whose package model copies lane words straight through
when no lane is reversed or faulty: all ten runs pass in 27.1 s together on a
machine at a load of about 10 (43 s for the same runs before that change),
coverage is 99.81% of lines and 99.11% of branches, and 26 of 30 mutants (18
of 20 in control logic) are caught. ``make bench`` took 43 minutes.

Run quality-e9d4307 is ``signoff run signoff/lphy.toml --only
coverage,mutants`` at -j 3 with the bench of e9d4307, whose sideband run
answers the SBINIT handshake of the PHY with SBINIT_RSP alone. All ten runs
pass on that bench (``--only lock,design,bench``, 132 s). Coverage is
99.81% of lines and 99.11% of branches, and 26 of 30 mutants are caught, with
19 of 20 in control logic and mutant 96 proved equivalent by ``signoff``.
Mutant 93 is now caught by the sideband run. Mutants 1, 4, 7 and 13 and
control mutant 102 survive. Run equiv-ed1bf38 proves 1, 4, 7 and 102 equal
to the original RTL at the ports of their units, while 13 is still open (see
the bench section of the verification notes). Coverage took 364 s and the
mutants 1252 s.

Run bench-b60d4f7 is ``tests/bench/run.sh +test=workload
+test=rx_reset_at_entry`` with the bench of b60d4f7, and the same bench in a
copy of the tree whose ``rtl/lphy_rx_crossing.sv`` has the ``sed`` script of
``tests/mutants/13-open.proof`` applied. On the design the run
rx_reset_at_entry ends as its listed miss, with 7 errors "no retrain after a
receive reset" for the pin falling 0 to 6 edges after Active, and the
planted list is rejected for both runs. With ``+first=7 +last=14`` all eight
cases retrain and give 8 errors "the partner got the LINKINIT response with
pl_state_sts b". With the mutant the default run gives the same seven
misses. With ``+first=0 +last=0 +second=n`` the two differ only at *n* = 7.

.. list-table::
   :header-rows: 1

   * - ``+second``
     - Original RTL
     - Mutant 13
   * - 5, 6
     - no retrain
     - no retrain
   * - 7
     - no retrain
     - retrain after 470.7 ns, 1 error on the LINKINIT response
   * - 8, 9
     - retrain
     - retrain

Run rx-m13-f25525a is the receive unit test at commit f25525a in two copies
that print the compare results after a receive reset in a pattern phase, one
with the crossing of mutant 13. The verification notes give its cases and
results (*Mutants that no run can catch*).

Run quality-b60d4f7 is ``signoff run signoff/lphy.toml --only
lock,design,bench`` and ``--only coverage,mutants`` at -j 4 with the bench
of b60d4f7, whose new run is not a sign-off run. All ten runs pass (15 of 15
items, 171 s, 29.0 s of simulation). Coverage is 99.81% of lines and 99.11%
of branches, and 26 of 30 mutants are caught, with 19 of 20 in control logic
and mutant 96 proved equivalent by ``signoff``, as in run quality-e9d4307.
Mutants 1, 4, 7, 13 and 102 survive. Coverage took 278 s and the mutants
963 s.

Run bench-5049058 is ``tests/bench/run.sh`` on the RTL with the receive reset
fix (commit 268cee3, whose RTL and bench 5049058 keeps), and run
bench-late-268cee3 the ``workload`` run on a copy of that tree with
``tests/cases/bench_late_active.sed`` applied. All eleven runs pass, with
``rx_reset_at_entry`` retraining in each of its seven cases and no error on
the LINKINIT response, and the planted list is rejected for ``workload`` and
for ``unknown_test``. With the bad design, ``workload`` fails with "the
partner got the LINKINIT response with pl_state_sts 0" as well as
``pl_trdy`` outside Active. Run equiv-5049058 is ``make mutant-proofs`` at
5049058: the six proofs pass and the seven cases end in a counterexample
(verification notes, *Mutants that no run can catch*). The bench sign-off of
run ci-5049058 passes 16 of 16 items with coverage and mutants, and the same
five mutants survive (1, 4, 7, 13 and 102, with 13 now at line 89).

Run eco-74e1934 is the ECO stage of commit efc12bc (three rounds at most)
run alone on the routed database of run route-319dba3. Round 1 changed 441
cells; the route stopped once on DRT-1231 and passed on the retry with 862
markers. Round 2 read hold -8.8 ps at FF and 9 slew misses on the extracted
wires and changed 13 cells; round 3 then read hold +3.6 ps, setup +10.2 ps
and 1 slew miss. The run was stopped in round 3 to free its cores.

Run eco-55dd04c-more is two more ECO rounds (4 and 5, ``ECO_ROUND=4`` and
``5`` with ``flow/scripts/eco_round.tcl`` of 55dd04c) on the third-round
database of run signoff-55dd04c, to see whether more rounds clear its slew
misses. Round 4 read setup +6.7 ps, hold +4.8 ps and 12 slew or capacitance
misses (sign-off failed 12 pins, which were not compared with these),
changed 10 cells and rerouted 5 nets with no
marker. Round 5 read 9 misses, changed 6 cells and rerouted 3 nets with no
marker, and after it the same 9 pins stay over 120 ps at SS (128.5 to
149.5 ps). They are the outputs of the receive-queue ring-head registers
``rx_head[359]``, ``[276]`` and ``[283]`` and the two buffers each drives.
Each register, an ``SDFHx1`` beside its macro at y = 26 to 29 um, drives one
buffer about 21 um to the south and one about 21 um to the north, so its
output net is over 40 um long. The dont-use list bars every ``SDF*`` cell,
so the repair cannot size the register up, and it moves the buffers instead
of putting one at the register. More rounds do not converge.

Run eco-55dd04c-sdf is a sixth round on the database of run
eco-55dd04c-more with ``SDFHx2`` to ``SDFHx4`` taken off the dont-use list
for that round alone (a copy of ``eco_round.tcl``). ``repair_design`` found 3
slew misses, resized 3 instances and inserted 3 buffers. The three ring-head
registers became ``SDFHx2``, and the round routed with no marker. Their
misses are gone, and 6 pins stay over at SS, from 121.8 to 123.5 ps, among
them ``rx_head[284]``'s output and ``rx_head[283]``'s scan input. Legalizing
the wider cells moved ``rx_head[359]`` by 17 um and ``rx_head[276]`` and
``[283]`` by 20 um, because every unchanged cell was locked, so sizing these
registers belongs before the clock tree, where the placement has room.

Run eco-5049058-fix is a fourth ECO round on the third-round database of
run signoff-5049058 (release 1.0), with a copy of ``eco_round.tcl`` that
takes ``SDFHx2`` to ``SDFHx4`` off the dont-use list and splits no net whose
type is CLOCK. It read setup +16.9 ps, hold -6.3 ps and 25 slew or
capacitance misses, resized 5 instances, inserted 3 buffers and 6 hold
buffers, split nothing and routed 27 nets with no marker. On its extracted
wires, read in one session with both corners, setup is +16.9 ps and hold
+4.5 ps, and 20 pins stay over 120 ps. Nine are the buffer inputs of the
ring-head 1 clock tree (up to 140.5 ps), which this round leaves alone, and
the rest lie on ring-head register nets and scan inputs (up to 169.5 ps on
``rx_head[151]``'s output and ``rx_head[150]``'s scan input), some of them
new after the legalization moved the resized cells. The round's database was
not run through sign-off.

Run eco-rounds is the ECO stage of commit f69785c, each round in a
session of its own, run alone on the routed database of run signoff-efc12bc.
Its rounds gave the figures of that run (round 1 changed 557 cells, round 2
15, round 3 found 2 slew misses that the repair leaves and stopped), ending
at hold +5.0 ps, setup +36.7 ps and 126,655 instances. ``drt::check_drc`` on
a 20 x 20 um box in the south-west corner found 1 marker after round 1 and 1
after round 2, against 25,321 in the run's one-session ECO database.

Run lvs-gdsfix streamed the DEF of run signoff-efc12bc again with the stream
script of be4eeac, which dropped 12 wire-end stubs of 9 nm or less, and ran
``signoff run --only lvs`` on that GDS and the run's database: 7 of 7 items
pass. Run badlayout-fbbce31 is the layout check's bad case of fbbce31 on the
layout of run signoff-efc12bc: it reports all four faults.

Run ir-grid is the static drop of signoff's IR step, run by hand with
OpenROAD on the finished layout of run signoff-efc12bc, with the power grid
taken off and built again from a variant of ``flow/scripts/pdn.tcl``, and
with the run's instance powers and bump sources. Taken as it was, the grid
read 10.60% on VDD and 9.78% on VSS, as in the run. With the resistance of
some layers set near zero in turn, VDD read 8.70% (M1 to M3 and their
vias), 6.22% (M7 and V6, V7), 5.84% (M8, M9 and their vias) and 2.52% (M5,
M6 and V4, V5): the macros' current crowds the few M5 and M6 straps over
them and runs out along M6 to the M7 straps 21.6 um apart. The M8 mesh at
2.0 um every 5.4 um alone gave 5.74% / 5.60%; with dense M5, M6 and M7
straps over each macro joined to it, 2.25% / 2.21%; with the M9 straps
under the bumps 4.0 um wide as well (the grid of commit 0362f28),
1.95% / 1.96%. These figures are estimates, since the macro powers rest on
their typical-only views.

Run lvs-rect streamed the DEF of run signoff-aec1c63 again with the stream
script of 2e57c8f, which drew its 12 wire-end stubs as rectangles, and ran
``signoff run --only lvs`` on that GDS and the run's database: every item
passes but the stale pending row. The run's own GDS, streamed with the stubs
dropped, had lost 2 wire ends where the wire before the stub ended with no
extension.

Run ci-7cd3cf7 is ``.ci/run`` on a clean clone of 7cd3cf7, with the bench of
7d41384 and an empty ``HOME``, which passed in 61.7 minutes. Run
gatesim-7cd3cf7 is ``signoff run --only gatesim -j 4`` with the bench of
7cd3cf7 on the layout of run signoff-aec1c63: all 20 items (10 tests from
four start states on the synthesized and the final netlist) pass in 48
minutes.

Run ci-cb14f88 is ``.ci/run`` with ``CI_LANES=1`` on a clean clone of
cb14f88 and an empty ``HOME``, one step at a time, which passed in 35.0
minutes. Runs ci-4f99bc5 and ci-4f99bc5-2 are ``.ci/run`` on two clean clones of
4f99bc5, two steps at a time on at most eight threads, which passed in 17.9
minutes at a load of 15 to 18 and in 23.7 minutes at a load of 10 to 18. The
steps' times are in the run record CI time. Run ci-55dd04c is ``.ci/run`` on a
clean clone of 55dd04c with an empty ``HOME``, two steps at a time, beside the
ECO of run signoff-55dd04c: it passed in 19.5 minutes (1,168 s), with the
bench sign-off at 1,084 s and placement at 680 s. Run ci-90ff3b4, the same on
90ff3b4 after the sign-off run had ended, passed in 18.0 minutes (1,079 s).
Run ci-5049058, the same on 5049058 with the eleventh bench run
(``rx_reset_at_entry``), beside the first stages of run signoff-5049058,
passed in 19.9 minutes (1,195 s). The bench sign-off, whose mutant loop now
repeats eleven runs, took all of it, and placement 661 s. Run ci-376cd8e, the same on
376cd8e with the release records, passed in 21.4 minutes (1,284 s) beside an
ECO trial at a load of about 13.

Run model-9439065 is ``make model`` with ``MODEL_THREADS=1`` at commit
9439065, on a machine at a load of about 14. Its figures are in the
interface specification, *Model checking* and *Model checking of the rings*.
On the model before that commit the same run took 9 minutes 6 seconds, with
921,727, 1,505,663, 2,280,298 and 130,725 states in the four
configurations. Run model-both is the power configuration of the same model
with ``TIMEOUT_BUDGET`` at 1 as well, on one thread: 3,105,976 states in
274 s, no error. Run model-fault is ``model/murphi/run.sh`` on one thread on
the model with the planted fault of ``tests/cases/murphi_done_ignores_restart.sed``:
the power and error configurations fail the liveness property, and the run
exits with 1.

Run views-aec1c63 is ``make views`` and ``make views-check`` on the build of
run signoff-aec1c63, with the arcs of ``tests/views/arcs.sh``. The finish
stage's timing models had no derates, and the models of ``make views`` carry
them. The setup of ``lp_data[0]`` reads -97.2 ps in the SS model and in
OpenSTA without the port drivers, and -121.9 ps in a model without the
derates.

Run signoff-55dd04c is ``make signoff`` on 55dd04c. Run signoff-5049058 is
the release run of 1.0, and run release-5049058 is ``signoff run
signoff/lphy.toml --release`` on its build, which fails routing, slack,
clocks, electrical and record.

Run base-f25525a is the flow of f25525a, release 1.0's, in a fresh clone on a
new machine through detailed routing. Its stages were run again on their own
inputs to find where the flow stops repeating, and run eco-test applies the
new ECO stage to its detailed route. Runs cts-leaf and cts-distance are clock
stages with other tree settings on the placement of the new flow before the
capacitance fit.

Run signoff-e49c99d is ``make signoff SIGNOFF_ARGS=--record`` in a fresh
clone of e49c99d, and run release-aeebfb1 is ``signoff run signoff/lphy.toml
--release`` on its build with aeebfb1, which holds its record, checked out.
Runs eco-ndr and eco-ndr-gr are trials of a spacing rule for the nets that
the ECO reroutes, and runs cts-gates and cts-taps are clock stages from its
placement (``runs/release_1_1.rst``, ``runs/repeat_and_estimates.rst``).

Run hold-trace timed the final database of signoff-e49c99d in sessions of its
own to find the port budgets' reference register. Run prove-6d1fab6 is
``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 6d1fab6, and run
int-0f6cd71 the same for 0f6cd71. Run scan-leaf restitches the scan chains
from the placement of prove-6d1fab6, runs gr-trace, gr-repass and gr-lock
trace and repair the slew after detailed routing from its clock stage, and
runs ndr-read, eco-patch, eco-inplace, eco-sized and eco-final are ECO
trials on its detailed route. Runs leaf-centroid to sbroot-base are clock
stages from its placement, and run tap-macro a clock stage of the flow after
them. Run trial-9152018 runs global routing, detailed routing and the ECO of
9152018 from the clock stage of int-0f6cd71.

Runs cts-aim to trim-25 are clock stages (``make cts``) of trial changes in
fresh clones, from the placement of run prove-ba30dfb (run record *Release
1.6*).

Run prove-0d7d1ab is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone
of 0d7d1ab, stopped during the ECO. Runs split-base, gates-base and
gates-hang are clock stages from its placement.

Records
-------

.. list-table::
   :header-rows: 1

   * - Record
     - Runs
   * - Setting COMPARE_LANES
     - place-cl34 and place-cl17, the size setting
   * - First placement
     - place-f9f37f7, floorplan and placed timing
   * - First clock tree and global route
     - cts-dev6, cts-3ea9374 and route-dev
   * - First routed layout
     - route-319dba3, its own checks and its sign-off run signoff-3ccd047
   * - Second routed layout and full sign-off
     - signoff-efc12bc
   * - Third routed layout and full sign-off
     - signoff-aec1c63
   * - Hand-off views from the build
     - views-aec1c63
   * - Receive-queue ring heads at placement
     - place-c42b07a and place-rxq
   * - Fourth routed layout and full sign-off
     - signoff-55dd04c and cts-gatemove
   * - CI time
     - ci-cb14f88, ci-4f99bc5 and ci-4f99bc5-2
   * - Release 1.0
     - signoff-5049058 and release-5049058
   * - Release 1.1
     - signoff-e49c99d, release-aeebfb1, eco-ndr, eco-ndr-gr, cts-gates and cts-taps
   * - Repeatable flow and wire estimates
     - base-f25525a, the repeated stages, eco-test, eco3-routing, cts-leaf and cts-distance
   * - Port budgets and their reference register
     - hold-trace
   * - Run prove-6d1fab6
     - prove-6d1fab6
   * - Scan chains by leaf cluster
     - scan-leaf
   * - Slew after detailed routing
     - gr-trace, gr-repass and gr-lock
   * - ECO routing markers beside the clock trunk
     - ndr-read, eco-patch, eco-inplace, eco-sized and eco-final
   * - Level below the clock taps
     - leaf-centroid to sbroot-base
   * - Run int-0f6cd71 and trial-9152018
     - int-0f6cd71 and trial-9152018
   * - Clock gate roots within reach
     - prove-0d7d1ab, split-base, gates-base and gates-hang
   * - Release 1.2
     - prove-b6b3edf, eco-repeat, release-8e37c93, ci-b6b3edf and ci-46db3ce
   * - Release 1.3
     - prove-75ee84a, prove-e17eaa2, prove-b737a92, prove-cc6cfbf, signoff-bench, ci-db47808 and ci-cc6cfbf
   * - Release 1.4
     - exp-a, exp-b, prove-8a222b6, release-68a70ca and ci-68a70ca
   * - Release 1.5
     - prove-base, prove-ba30dfb, release-53b049d and ci-53b049d
   * - Release 1.6
     - cts-aim to trim-25, prove-c51d085, prove-21f0544, release-87c9397 and ci-21f0544

``lphy_place.png`` is the placed layout of run place-rxmirror, written by
``flow/scripts/place.tcl`` and reduced to 640 pixels by ``make picture``.
``lphy_route.png`` is the finished layout of run prove-21f0544, written by the
finish stage and reduced to 640 pixels by ``make picture-route``.
