Release 1.2, runs prove-b6b3edf and release-8e37c93
===================================================

Release 1.2 is commit 8e37c93. Run prove-b6b3edf is ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone of b6b3edf whose ``build/`` started
empty, on a machine other than that of release 1.1. Commit 8e37c93 adds its
``runs/signoff.csv``, the pending rows brought to its figures, its layout
picture and its power in the integration notes to b6b3edf and changes no flow
input, and these records follow it. Run release-8e37c93 is
``signoff run signoff/lphy.toml --release --out build/signoff-release -j 8``
on that build with 8e37c93 checked out, so that ``record`` compares the
release with its own run. Both runs were made in a clone that has the lock
folder beside it, as CI's checkout has, so that ``lock`` is checked. Flow
stages ran on 4 threads and detailed routing and the ECO's routes on 8.
From synthesis to GDS the run took 2 hours 34 minutes, 32 minutes of it in
detailed routing and 44 in the ECO, and the sign-off run 38 minutes.

Changes since release 1.1
-------------------------

The RTL is that of release 1.0 and 1.1. The flow changed in these places,
each for a cause that a run record names:

- Every stage after the tree loads its wires before it reads the
  constraints, and again after them, so that the port budgets count from the
  reference register that sign-off picks, and the finish stage times each
  mode and corner in a session of its own (run record *Port budgets and their
  reference register*, run hold-trace).
- Each clock gate hangs on the tap that holds its registers' centroid (run
  cts-taps), and a gate whose tree root would reach more than 35 um is moved
  toward its leaf buffers (run record *Clock gate roots within reach*). The
  buffers of the nets where the macro clocks hang are sized up where their
  estimated slew is over 50 ps.
- The ``clk_sb`` root buffer stands beside its pin (run sbroot-base).
- The scan chains are restitched down the clock tree in the clock stage,
  ahead of hold repair (run record *Scan chains by leaf cluster*).
- Global routing repeats its design repair on the rerouted wires and
  legalizes only the cells that a repair added or resized (run record *Slew
  after detailed routing*).
- Cells that share their net's name are renamed before the detailed route is
  written, and the SPEF reader stops the flow on any warning (run record
  *Run prove-6d1fab6*).
- The ECO patches the trunk's wide wires before it routes, checks each
  routed database with the router's checker run afresh, keeps no database
  with a marker (run record *ECO routing markers beside the clock trunk*), and
  of two rounds that tie on failing pins and failing slack keeps the one with
  more margin (run record *Run int-0f6cd71 and trial-9152018*).

Flow
----

Synthesis gave 43,537 cells with 9,259 flops, and ``1_synth.v`` has the md5
sum of release 1.1 (efbe1049...). Placement placed 55,011 instances with a
placed WNS of +65.8 ps on ``clk_core`` and +87.2 ps on ``clk_rx``, and
``10_place.odb`` has the md5 sum of release 1.1's placement on another machine
(82336506...). The clock stage moved 119 gates and cluster buffers beside their
taps and 63 gates toward their loads, kept 44 delay buffers to balance the
gates, sized up one buffer of a macro clock net, restitched the 16 scan
chains (8,139 links within a leaf net, 10 across taps), and read, on
placement parasitics::

   Clock clk_core: 8058 registers, insertion 322.4 to 362.8 ps, skew 80.1 ps, clock pin slew up to 40.7 ps at slow
   Clock clk_rx: 605 registers, insertion 205.0 to 235.0 ps, skew 55.9 ps, clock pin slew up to 52.6 ps at slow
   Clock clk_sb: 596 registers, insertion 181.2 to 198.7 ps, skew 48.1 ps, clock pin slew up to 28.2 ps at slow
   Macro clocks: 14 of 30 pins 20 to 30 ps early, all from 20.2 to 40.1 ps
   Clock buffers: 1341, 44 of them balancing gates
   Hold buffers: 3573, 13 on scan shift paths, 3543 on functional paths, 17 at macro inputs

with setup +17.0 ps on ``clk_core`` at SS. ``11_cts.odb`` has the md5 sum
38a52cd9... Global routing ended with no overflow (39.4% of the resources
used, M2 the fullest at 60.5%), setup +11.8 ps at SS and hold +4.6 ps at FF,
and changed none of the 1,448 clock nets and 1,445 clock cells. Detailed
routing ended with no violation, setup +8.7 ps and hold -3.9 ps at FF on 5
endpoints. The ECO's check of each routed database read, worst of SS, TT and
FF:

.. list-table:: ECO of run prove-b6b3edf, each routed database checked at SS, TT and FF
   :header-rows: 1

   * - Database
     - Setup (ps)
     - Hold (ps)
     - Slew pins, SS / TT / FF
     - Cells changed, nets rerouted
     - Clock nets and cells changed
     - Router markers
   * - detailed route
     - +8.7
     - -3.9 (6 endpoints at FF)
     - 15 / 0 / 0
     - 
     - 
     - 0
   * - round 1
     - +8.7
     - +5.0
     - 0 / 0 / 0
     - 74, 73
     - 0 of 1,448 nets, 0 of 1,445 cells
     - 0

Round 1 patched 76 wide wire segments of the trunk's rule before it routed,
split one wire over the slew limit, routed with no violation, and passed every
check, so the rounds stopped there and ``14_eco.odb`` is round 1's database.
The ECO took 44 minutes, 9 of them in the check of the detailed route and 7 in
the check of round 1. The finish stage, one mode and corner a session, read
setup +8.7 ps at SS and hold +4.6 ps at FF in func, and hold +5.2 ps at FF in
shift, and wrote 124,930 instances at a utilization of 61%. A CI run
(ci-b6b3edf) ran beside its synthesis and placement, and run eco-repeat
beside its ECO.

The ECO repeats
---------------

Run eco-repeat copied the build folder of run prove-b6b3edf once its
detailed route was written (``13_detail_route.odb``, md5 c637b82e... in both)
and ran ``flow/scripts/eco.tcl`` of b6b3edf on the copy, on 8 routing threads,
side by side with the proving run's own ECO. Both kept round 1, and both
``14_eco.odb`` files have the md5 sum 39b70fa4...; the two ``14_eco.spef``
files differ only in their ``*DATE`` line. In an earlier trial of commit
0e02de3 from another detailed route, two such runs wrote the same round-1
database (md5 06e16874...), whose copies are not kept. So the ECO stage
repeats at a fixed thread count, like the stages before it.

Sign-off
--------

The ``signoff run --record`` that ``make signoff`` started took 38 minutes on
eight jobs and ended::

   SIGNOFF FAIL lphy (not signed off): 26 passed; failed: routing, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its failing lines::

   FAIL  electrical   13 of 14 items passed, 400 s
           fail pending/*: nothing fails under the pending row lphy:electrical: remove the row
   FAIL  routing      6 of 7 items passed, 1189 s
           fail pending/*: nothing fails under the pending row lphy:routing: remove the row

Both fail only on the rows that release 1.1's runs had left in
``signoff/pending``: every slew, capacitance and routing item passes. Commit
8e37c93 removes the two rows. Setup and hold are met in both modes at every
corner: setup +8.7 ps at worst, at SS from ``u_core_reset.stage_sync[1]_reg``
to ``u_tx.beat[510]_reg``, and hold +4.6 ps at worst, at FF from ``lp_cfg[5]``
to a sideband header register; ``lp_stallack``, which missed by 0.1 ps in
release 1.1, is no longer the worst hold path. The worst slew is 119.6 ps at
SS on a data pin (at most 120), and no pin is over at any corner. The routing
check reads 0 violations, 0 shorts and 0 opens on 59,648 signal nets. Port
skew is 30.0 ps on ``clk_core`` at SS (at most 50), and the clock pin slew is
45.6 ps at TT (at most 60). Power is 156.0 mW, 111.8 mW of it in the
macros, and the static drop 1.71% on ``VDD`` and 1.82% on ``VSS``, all
estimates. The bench passes all eleven runs (16 of 16 items), coverage is
99.81% of lines and 99.11% of branches, and 26 of 30 mutants are caught, 19
of 20 in control logic, with the survivors 1, 4, 7, 13 and 102 of the earlier
releases. Lock (2 of 2, the lock folder beside the clone), equivalence, LVS,
crossings, IR, the clock items and the gate-level bench (22 of 22 items) pass,
and the DRC sample of 40 windows has no marker outside the 18 rule classes
that stock blocks break. The run reads 512,140 um of wire and a cell area of
8,724.9 um2, and wrote its figures to ``runs/signoff.csv``.

Own checks on the finished layout::

   Clock clk_core: 8058 registers, insertion 352.9 ps, skew 94.8 ps (late 297.7 to 352.9, early from 239.3, 18.8 ps shared credit)
   FAIL clk_core insertion delay 352.9 ps is over 350 ps
   FAIL clk_core skew 94.8 ps is over 80 ps
   Clock clk_rx: 605 registers, insertion 220.6 ps, skew 50.8 ps
   Clock clk_sb: 596 registers, insertion 201.3 ps, skew 53.4 ps
   13 macro clock pins are outside 20.0 to 30.0 ps early
   Trunk wire: 9 nets, 744.1 um, 98.6% on M6 and M7
   Layout check passed
   SCAN PASS, scan bad case: PASS, every fault failed the check
   gate xprop: PASS, gate xprop bad case: PASS, every fault failed the check

Every macro clock pin lies inside the routed window of 10 to 194.4 ps early
(10.1 to 41.2 ps), and 17 of 30 lie in the 20 to 30 ps aim. The layout check
reads 58,491 logic instances, all LVT, and 60.7% utilization. ``make
check-clock`` fails, so ``make signoff`` fails on it as well as on the two
rows.

Release 1.2 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-e49c99d (release 1.1)
     - prove-b6b3edf (release 1.2)
   * - 1. Sign-off routing markers beside the trunk
     - 10
     - 0; the router's checker run afresh by the ECO also finds none on the kept round
   * - 2a. Slew pins at SS at sign-off
     - 6, up to 178.6 ps (``rx_head[173]`` and the ``clk_sb`` port net)
     - 0; worst 119.6 ps on a data pin
   * - 2a. Ring-head registers (372) sized
     - not counted
     - 62 ``SDFHx1`` to ``SDFHx2`` at placement, none down, none after placement
   * - 2b. ``clk_sb`` port net
     - 122.1 to 124.3 ps, two root buffers 10 um from the pin
     - one root buffer beside the pin; no pin over the limit (19.2 ps routed in run sbroot-base)
   * - 3. Sign-off hold
     - -0.1 ps at FF on ``lp_stallack``, +4.8 ps in the flow
     - +4.6 ps at FF on ``lp_cfg[5]``, +4.6 ps in the flow's finish stage
   * - 4. ``clk_core`` at the clock stage
     - 336.6 to 385.3 ps, skew 98.6 ps
     - 322.4 to 362.8 ps, skew 80.1 ps
   * - 5. ``clk_core`` routed (``make check-clock``)
     - 379.8 / 111.3 ps
     - 352.9 / 94.8 ps
   * - 6. Slew pins after detailed routing, SS / TT / FF
     - 339 / 150 / 99
     - 15 / 0 / 0
   * - 6. ECO rounds, time
     - 4 rounds (3 kept), 2 h 17 min
     - 1 round, 44 min
   * - 7. Hold buffers at the clock stage, total / scan
     - 5,891 / 2,352
     - 3,573 / 13
   * - 8. ECO repeats
     - not run
     - same ``14_eco.odb`` twice (run eco-repeat)
   * - 8. ``lock``
     - not applicable (no lock folder beside the clone)
     - passes (2 of 2)
   * - Sign-off setup
     - +37.9 ps
     - +8.7 ps
   * - Trunk on M6 and M7
     - 95.0% of 753.6 um
     - 98.6% of 744.1 um
   * - Macro clock pins in the window / in the aim
     - 30 / 13
     - 30 / 17
   * - Power, static drop (estimates)
     - 157.0 mW, 1.82%
     - 156.0 mW, 1.82%
   * - Placed instances, final instances
     - 55,011, 127,215
     - 55,011, 124,930
   * - Synthesis to GDS
     - 3 h 42 min
     - 2 h 34 min
   * - Verdict of the record run
     - FAIL: clocks (stale pending row); open routing, slack, electrical
     - FAIL: routing, electrical (stale pending rows only)

What failed or went unchecked
-----------------------------

- ``clk_core`` insertion and skew miss (``make check-clock``), 352.9 and
  94.8 ps routed against 350 and 80 ps, and 322.4 to 362.8 ps with 80.1 ps
  of skew at the clock stage against the aim of 330 and 65 ps. The fourth
  attempt at the level below the taps missed (run record *Level below the
  clock taps*), which ends the work on the tree; the causes stand there and
  in DR-20. ``make signoff`` fails on this own check.
- Setup at sign-off is +8.7 ps, against +37.9 ps in release 1.1, on the
  reset paths from ``u_core_reset.stage_sync[1]_reg`` to ``u_tx.beat``, whose
  capture clock is early; the global-route repair in passes costs setup there
  (run records *Slew after detailed routing* and *Run int-0f6cd71 and
  trial-9152018*).
- The ECO may not size scan flops, since three trials that let it missed
  slew on more pins. No register net misses slew in this run, but why
  placement's estimate read such nets short in earlier runs was not found.
- The DRC deck ran on 40 of the 200 windows, as in every run.
- CI passed in 27.3 minutes beside the synthesis and placement of this run
  (run ci-b6b3edf, on b6b3edf) and in 23.0 minutes alone (run ci-46db3ce, on
  the commit that holds this record), against about 20 asked.
- The figures that involve a macro rest on the typical-only macro views and
  are estimates.

Release bars
------------

Run release-8e37c93 took 34 minutes on eight jobs and ended::

   SIGNOFF PASS lphy: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With the two stale rows gone, ``electrical`` (13 of 13 items) and
``routing`` (6 of 6) pass, every other check gives the verdict of run
prove-b6b3edf, ``lock`` passes (2 of 2) with the lock folder beside the
clone, and ``record`` passes with 25 of 25 figures within 2% of the run's own
``runs/signoff.csv``. The five checks that are not applicable have nothing to
judge: the configuration freezes nothing and lists no rebuilt view or fault,
the kit has no antenna rules, and no macro is a hardened block. Release 1.2
passes ``signoff`` but is not signed off, since the own check ``make
check-clock`` still fails on ``clk_core`` (above), and it stays in
``signoff/pending`` as a project row.
