ECO routing markers beside the clock trunk
=========================================

Release 1.1 (run signoff-e49c99d) left ten spacing markers in sign-off's
routing check. Each lay between a ``clk_core`` trunk wire and a net that the
ECO had created or rerouted, 64 nm apart where the trunk's width needs 72 nm,
and the detailed route that the ECO started from was clean. Every run below
starts from the detailed route of the full flow run of commit 6d1fab6 (run
prove-6d1fab6, ``13_detail_route.odb``, md5 a24134ce...). That run's own ECO
stage, with the scripts of 6d1fab6, is the baseline.

Cause
-----

The trunk nets keep their rule in the ECO's session. In the detailed route the
nine trunk nets carry ``clock_trunk`` (96 nm wide, 72 nm apart on M6 and M7),
and their wires are stored as paths of that rule. The detailed router, however,
reads a routed wire back from the database at its layer's default width,
whatever the net's rule. In the first route it draws the trunk itself and knows
its width. In an ECO round the trunk wires are kept, so the round's route and
checker took them as 32 nm wires and left 64 nm beside them, which the spacing
table forbids (72 nm beside any M6 or M7 wire wider than 32 nm).

Run ndr-read put a 5 um M6 wire of the trunk rule and a minimum-width wire
beside it into a copy of the power grid database, and ran the router's checker
on them:

.. list-table:: Router's checker on a trunk-rule wire and a neighbour (run ndr-read)
   :header-rows: 1

   * - Trunk wire written as
     - Centre to centre
     - Edge to edge, as drawn
     - Markers
   * - path of the rule
     - 64 nm
     - 0 nm (touching)
     - 0
   * - path of the rule
     - 128 nm
     - 64 nm
     - 0
   * - special wire, 96 nm wide
     - 128 nm
     - 64 nm
     - 1 (Metal Spacing)
   * - path of the rule with a patch over it
     - 128 nm
     - 64 nm
     - 1 (Metal Spacing)
   * - path of the rule with a patch over it
     - 192 nm
     - 128 nm
     - 0

The same blind spot hid the markers from the flow, and the router's own report
of an ECO round is no measure either. In run prove-6d1fab6, round 1 reported
710 router violations and round 2 none, yet the checker run afresh on the kept
round 2 database, with the wide wires patched, finds three markers, and
sign-off's routing check on that database finds the same three::

   fail rules/Metal_Spacing/M6: 3 in .../routing/violations.txt: clk_core_centre18818 and net25912 at 119.496 54.816 um,
        clk_core_centre18818 and net25912 at 119.500 54.816 um, clk_core_centre18818 and net25912 at 136.562 54.816 um

Round 1 created ``net25912``, and its M6 wire runs 64 nm below the trunk
(marker box from y = 54.784 to 54.848 um).

Fix
---

Before each round's route, every wire segment of a non-default rule that is
wider than its layer's default gets a patch of its drawn size, which the router
reads as drawn (74 segments of the trunk nets). A patch lies within its wire,
so the layout does not change, and a segment that has one gets no second.

Each check of a routed database in the ECO now also runs the router's checker
afresh over the whole database, wide wires patched, as sign-off does. A marker
counts only if passes on tiles of 17.0, 21.3 and 13.1 um all find it, because
the checker also reports false markers at its tiles' edges (94 on the clean
detailed route, none of them found twice). The ECO's log gives the count for
each database and how many lie beside a wire of a non-default rule, and
``NAME_markers.rpt`` lists them. The check takes about 2 minutes on 4 threads.
On the kept database of run prove-6d1fab6 it reads::

   Check of 14_eco_round2: 3 router markers, 3 of them beside a wire of a non-default rule
     Metal Spacing on M6: clk_core_centre18818 and net25912 at 119.496 54.816 um
   Check result 14_eco_round2 setup 19.5 hold 5.0 violations 3 markers 3

A database with a marker is never kept. The next round starts from the last
round that improved on its input in timing or left fewer markers, and also
takes the wires off the nets beside its input's markers. The ECO keeps the
best checked database that has no marker, and stops with an error if none has.
The decisions were run on canned check results (the figures of release 1.1,
and a round whose markers stay): release 1.1's round 1, with 10 markers, is
not kept, round 2 starts from it, and round 3 is kept.

Register sizing
---------------

Three trials let the ECO size a scan register to ``SDFHx2`` or ``SDFHx3``,
whose clock pins load the tree less than ``SDFHx1`` (0.451 against 0.461 fF at
SS; ``SDFHx4`` has 0.604 fF). The clock guard passed in each, since a register
is neither a clock net nor a clock tree cell, and the clock pin load of the
leaf nets changed by -0.021 to 0 fF. Every trial missed slew on more pins than
the baseline, which buffers instead, so the ECO keeps the registers' sizes
and the trials are not in the flow.

- eco-patch: registers sized by any repair, every unchanged cell locked. The
  repair sized 14 registers, 6 of them ring heads (4 ``SDFHx1`` to ``SDFHx2``,
  one ``SDFHx2`` to ``SDFHx3`` and one ``SDFHx1`` to ``SDFHx3``), and
  legalization moved them up to 20.2 um to rows with room. Their new wires
  missed slew by up to 304 ps (``train_msg_in[1]_reg/SI``, 424 ps at SS).
- eco-inplace: a resized register keeps its place, taking the free sites
  beside it and pushing movable cells up to 5 um along its row, or else gets
  its old size back. In the ring-head rows there is rarely room: 7 of 14
  registers kept their new size (one ring head, ``SDFHx2`` to ``SDFHx3``), and
  the 7 sent back kept their misses, because the repair had sized them instead
  of buffering their nets.
- eco-sized: as eco-inplace, with sizing left to the slew repair and the slew
  repair run again with the sizes barred, to buffer the nets of the registers
  sent back. It found 33 slew misses and inserted 10 buffers, and the round
  still missed more pins than eco-inplace.

How a register sized before the tree could get room beside the ring heads, and
why placement's estimate read ``rx_head[173]``'s net short, was not found.

Figures
-------

Round 1 of each run, from the same detailed route, checked at SS, TT and FF on
its own extracted wires. The detailed route itself reads setup +7.0 ps, hold
-7.8 ps at FF on 46 endpoints, and 239 / 118 / 66 slew pins.

.. list-table:: ECO round 1 from the detailed route of run prove-6d1fab6
   :header-rows: 1

   * - Run
     - Setup, hold (ps)
     - Slew pins, SS / TT / FF
     - Router's own report
     - Markers afresh (beside the trunk)
     - Sign-off routing check
   * - prove-6d1fab6
     - +19.5, -1.0
     - 25 / 0 / 0
     - 710
     - 3 (3)
     - 3 markers (on the kept round 2)
   * - eco-patch
     - +20.0, +0.8
     - 45 / 22 / 17
     - 894
     - 0
     - 
   * - eco-inplace
     - +20.0, -0.2
     - 48 / 11 / 4
     - 868
     - 0
     - 6 of 6 items pass
   * - eco-sized
     - +19.5, +0.2
     - 56 / 23 / 9
     - 875
     - 0
     - 
   * - eco-final
     - +19.5, -1.0
     - 25 / 0 / 0
     - 711
     - 0
     - 6 of 6 items pass

Run eco-final is the committed flow: the patches, the check and the keep rule,
with no register sizing. Its repair and legalization equal those of the
baseline (464 cells changed, 471 nets rerouted, the same two DRT-1231 stops),
and so do its timing and slew figures, while the markers beside the trunk are
gone.

What failed or went unchecked
-----------------------------

- Only round 1 was run with the committed scripts, and not the whole ECO
  stage. The rounds after it, with the nets beside markers rerouted, were run
  only in eco-inplace's round 2, which was stopped.
- The ring-head slew misses stay with buffers, as in release 1.1. Register
  sizing in the ECO made them worse in all three trials.
- Whether an ECO round repeats byte for byte was not measured: the second run
  of round 1 was stopped to leave time for run eco-final. Runs prove-6d1fab6
  and eco-final share the repair and legalization, and their logs and timing
  figures agree, but their routes differ by the patches.
- The router's own report of each round is logged but not judged. It stays
  near 700 to 900 in round 1 while the checker run afresh finds none, and it
  was not traced.
- The figures rest on the typical-only macro views and are estimates.

The trials' logs and databases were kept in a scratch build folder and are not
part of the repository.
