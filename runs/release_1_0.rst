Release 1.0, runs signoff-5049058 and release-5049058
=====================================================

Release 1.0 is commit 5049058. Run signoff-5049058 is ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone of that commit whose ``build/``
started empty. ``make signoff`` builds the views with ``make views``, so the
same run is the release's views build. Run release-5049058 is ``signoff run
signoff/lphy.toml --release --out build/signoff-release -j 6`` on that build,
started once the GDS was written. Flow stages ran on 4 threads, detailed
routing and the ECO's routes on 8, and the sign-off run on 8 jobs, with the
release check and trial ECO rounds beside them. From synthesis to GDS the run
took 3 hours 1 minute, 55 minutes of it in detailed routing and 85 in the
three ECO rounds.

Changes since the closure run signoff-55dd04c
---------------------------------------------

The flow scripts and settings are those of the closure run. The RTL has one
change: ``lphy_rx_crossing`` pulses ``reset_seen`` on every fall of the
synchronized receive reset, so a receive reset during the lane buffer flush at
the entry to Active starts a retrain (one register more). The bench run
``rx_reset_at_entry``, a listed miss before, passes and is the eleventh
sign-off run. A change of one register moves every later result of the flow,
since placement, the tree and routing are not local to a change, so the
release figures differ from the closure run's throughout.

Flow
----

Synthesis gave 43,537 cells with 9,259 flops. Placement pulled 975 read
capture registers beside their macros and placed 54,217 instances, with a
placed WNS of +83.4 ps on ``clk_core`` and +142.8 ps on ``clk_rx``. The
clock stage read, on placement parasitics::

   Clock clk_core: 8058 registers, insertion 315.7 to 356.0 ps, skew 81.8 ps, clock pin slew up to 39.7 ps at slow
   Macro clocks: 20 of 30 pins 20 to 30 ps early, all from 22.7 to 37.8 ps
   Clock buffers: 1477, 162 of them balancing gates
   Hold buffers: 5839

Global routing ended with no overflow and setup -33.1 ps at SS, and detailed
routing with no violation and setup -61.9 ps on 32 endpoints. The worst path
runs from ``u_sideband.u_tx_queue.u_read_flush.remote_request_reg``, clocked
383.5 ps late, through 16 cells into the write address of transmit-queue
macro 0, clocked 246.4 ps late. In the closure run detailed routing ended at
-4.8 ps. The ECO rounds read::

   Worst setup -61.9 ps, worst hold -5.2 ps, 746 slew or capacitance violations
   ECO round 1 split 12 wires over the slew limit
   ECO round 1 changed 748 cells and reroutes 694 nets
   Worst setup 2.5 ps, worst hold -20.8 ps, 136 slew or capacitance violations
   ECO round 2 split 13 wires over the slew limit
   ECO round 2 changed 166 cells and reroutes 153 nets
   Worst setup 16.9 ps, worst hold 4.6 ps, 34 slew or capacitance violations
   ECO round 3 split 1 wires over the slew limit
   ECO round 3 changed 17 cells and reroutes 12 nets
   Routing violations after ECO round 3: 0

Six of the 26 split wires are clock nets: the tree behind the gate of
receive-queue ring head 1 in every round (four of them), a leaf cluster of the
west-south-west tap and a compare unit's clock. The third round's changes
were routed and extracted but not judged again by the ECO. The block has
126,560 instances at the end, and a utilization of 62%.

Sign-off
--------

The ``signoff run --record`` that ``make signoff`` started took 54 minutes on
eight jobs and ended ``SIGNOFF FAIL`` with 24 checks passed, slack failed and
routing, clocks and electrical open. Its main lines::

   FAIL  slack        hold/func/FF: -0.006348 ns (at least 0), u_sideband.rx_head[161]_reg/QN to u_sideband.rx_head[160]_reg/SI; 1 of 19583 endpoints miss
   OPEN  electrical   slew/func/SS: 25 pins over; worst wire24901/A 0.1738 ns (at most 0.12)
                      slew/func/TT: 9 pins over; worst clkbuf_4_7_0_u_sideband.u_rx_queue.g_heads.g_head[1].head_clk/A 0.1329 ns
                      slew/func/FF: 9 pins over; worst clkbuf_4_7_0_u_sideband.u_rx_queue.g_heads.g_head[1].head_clk/A 0.1404 ns
   OPEN  clocks       slew/func/TT: 62.886 ps (at most 60), u_rx.physical[316]_reg/CLK; 2 of 9259 pins over
   OPEN  routing      rules/Metal_Spacing/M6: 22, clk_core_centre16431 and eco1_slew_net324707 at 103.611 56.960 um, ...
                      rules/Metal_Spacing/M7: 2, clk_core_tap_west16432 and net24052 at 38.688 32.624 um, ...

OPEN marks a failing check whose items all stood in ``signoff/pending`` of
5049058, with the closure run's figures. Setup is met in both modes at every
corner, +4.0 ps at worst at SS. The hold miss is a scan path between two
receive-queue ring-head registers, timed in both modes, and the flow's own
final report read -6.3 ps on it too. The port skew is 44.1 ps on
``clk_core`` at SS (at most 50). Power is 156.8 mW and the static drop 1.71%
on VDD and 1.83% on VSS (estimates). The bench passes all eleven runs (16 of
16 items), coverage is 99.81% of lines and 99.11% of branches, and 26 of 30
mutants are caught, 19 of 20 in control logic, with the same five survivors
as before. Equivalence, LVS and the gate-level bench (22 of 22 items) pass,
and the DRC sample of 40 windows has no marker outside the 18 rule classes
that stock blocks break. The run reads 517,940 um of wire and a cell area of
8,824.7 um2, and wrote its figures to ``runs/signoff.csv``.

Own checks on the finished layout::

   Clock clk_core: 8058 registers, insertion 424.4 ps, skew 156.0 ps (late 311.2 to 424.4, early from 251.8, 16.6 ps shared credit)
   FAIL clk_core insertion delay 424.4 ps is over 350 ps
   FAIL clk_core skew 156.0 ps is over 80 ps
   21 macro clock pins are outside 20.0 to 30.0 ps early
   Trunk wire: 8 nets, 753.2 um, 98.4% on M6 and M7
   Layout check passed
   SCAN PASS, scan bad case: PASS, every fault failed the check
   gate xprop: PASS, gate xprop bad case: PASS, every fault failed the check

Every macro clock pin lies inside the routed window of 10 to 194.4 ps early
(19.6 to 40.7 ps), and 9 of 30 lie in the 20 to 30 ps aim.

Release bars
------------

Run release-5049058 took 66 minutes on six jobs beside the sign-off run and
ended::

   SIGNOFF FAIL lphy (not signed off): 24 passed; failed: routing, slack, clocks, electrical, record

With ``--release`` nothing may be open, so routing, clocks and electrical,
open in the run above, fail here with the same items. ``record`` fails
because the figures of ``runs/signoff.csv`` at 5049058 are the closure run's,
and the release run counts two more excepted endpoints (19,067 against
19,065, outside its 0.02 tolerance). Every other figure the release bars
compare was within its tolerance. Every other check gave the verdict of run
signoff-5049058.

Views
-----

``make views`` in the run wrote every view into ``build/views/``.
``tests/views/check_views.sh`` and ``tests/views/bad_cases.sh``, the two
steps of ``make views-check``, ran on that folder afterwards. The LEF and GDS
read back with the outline 196.128 x 99.360 um and 2,373 pins and labels, and
the netlist with 2,371 port bits. The timing models read back with the
netlist and SPEF: worst setup +4.0 ps and worst hold -3.8 ps at SS in func,
and worst hold +3.4 ps at FF in shift. The SS func hold is the one miss that
sign-off reports. Sign-off reads that path at -6.3 ps at FF in shift, where
the views check reads +3.4 ps; the difference was not examined. The bad cases
failed as they must. ``tests/views/arcs.sh`` on the same folder gave, in ps:

.. list-table::
   :header-rows: 1

   * - Arc
     - Signed-off timing
     - Without port drivers
     - SS model
     - SS model without derates
   * - ``lp_data[0]`` setup at ``u_tx.beat[0]_reg``, rising
     - -105.3
     - -102.1
     - -102.1
     - -126.8
   * - ``pl_data[0]`` from ``clk_core``, rising, 5 fF
     - 463.4
     - 450.1
     - 449.7
     - 407.4

The SS model equals signed-off timing without the port drivers to 0.4 ps, and
the derates add 24.7 ps to the setup arc and 42.3 ps to the clock-to-output
arc, as in run views-aec1c63.

Release against closure
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-55dd04c (closure)
     - signoff-5049058 (release 1.0)
   * - Bench runs passing
     - 10 of 10, one listed miss
     - 11 of 11, no miss
   * - Synthesized cells (flops)
     - 43,564 (9,258)
     - 43,537 (9,259)
   * - Placed instances, WNS ``clk_core`` / ``clk_rx``
     - 54,298, +84.8 / +89.4 ps
     - 54,217, +83.4 / +142.8 ps
   * - ``clk_core`` at the clock stage
     - 299.4 to 344.7 ps, skew 87.7 ps
     - 315.7 to 356.0 ps, skew 81.8 ps
   * - Setup after detailed routing
     - -4.8 ps
     - -61.9 ps
   * - Cells changed by the ECO, rounds 1 / 2 / 3
     - 740 / 80 / 41
     - 748 / 166 / 17
   * - Wires split by the ECO (clock nets)
     - 14 (2)
     - 26 (6)
   * - Worst setup / hold at sign-off
     - +7.4 / +0.3 ps
     - +4.0 / -6.3 ps
   * - Slew over 120 ps
     - 12 pins at SS, worst 165.3 ps
     - 25 pins at SS, worst 173.8 ps, and 9 at TT and FF on the ring-head 1 tree
   * - Clock pin slew over 60 ps at TT
     - 13 pins, worst 67.6 ps
     - 2 pins, worst 62.9 ps
   * - Routing markers of sign-off
     - 9
     - 24
   * - ``clk_core`` insertion / skew, routed
     - 386.3 / 135.0 ps
     - 424.4 / 156.0 ps
   * - Trunk on M6 and M7
     - 98.5% of 728.2 um
     - 98.4% of 753.2 um
   * - Macro clock pins in the window / in the aim
     - 30 / 16
     - 30 / 9
   * - Static IR drop, VDD / VSS
     - 1.71% / 1.82%
     - 1.71% / 1.83%
   * - Power
     - 156.5 mW
     - 156.8 mW
   * - Mutants caught, all / control
     - 26 / 19
     - 26 / 19, and 1, 4, 7 and 102 proved (equiv-5049058)

What failed or went unchecked
-----------------------------

- Hold -6.3 ps at FF (``slack``) on ``u_sideband.rx_head[161]_reg/QN`` to
  ``rx_head[160]_reg/SI``. The ECO's third round changes 17 cells and
  reroutes 12 nets with no timing check after its route, and the finish
  stage reports the miss without repairing it.
- Slew over 120 ps on 25 pins at SS, up to 173.8 ps, and on 9 at TT and FF
  (``electrical``). The data pins are the outputs of receive-queue
  ring-head registers (``rx_head[339]``, ``[196]``, ``[351]``, ``[150]``,
  ``[194]``) and the ECO buffers on their nets. These ``SDFHx1`` registers
  sit beside their macro and drive loads about 20 um to the north and to the
  south, and the dont-use list keeps them from being sized (runs
  eco-55dd04c-more and eco-55dd04c-sdf). The clock pins are the inputs of
  the buffers of the ring-head 1 tree, up to 132.9 ps at TT and 140.4 ps at
  FF, on nets that the ECO split four times.
- Clock pin slew at TT on 2 of 9,259 pins (``clocks``), up to 62.9 ps on
  ``u_rx.physical[316]_reg/CLK``. Their leaf nets were not traced.
- 24 spacing markers of sign-off's routing check beside the trunk nets, 22
  on M6 and 2 on M7, most of them against nets of the ECO's wire splits
  (``eco1_slew_net324707``). Whether the ECO's route keeps the trunk rule's
  spacing was not checked.
- ``clk_core`` insertion 424.4 ps and skew 156.0 ps against 350 and 80 ps
  (``make check-clock``). The latest registers lie behind the split branches
  of the ring-head 1 tree. The insertion and skew without those branches
  were not measured in this run.
- The ECO splits clock nets, which moves registers behind a balanced,
  locked tree and breaks the slew limit on its other branches. It should
  leave clock nets alone, and the ring-head 1 tree's first net, whose root
  drives 16 ``BUFx12f`` over up to 40 um, should be fixed in the tree.
- The DRC deck ran on 40 of the 200 windows, as in every run.
- The ``make views-check`` target itself was not run on this build: its two
  scripts were run by hand on the same folder, after the views were built.
