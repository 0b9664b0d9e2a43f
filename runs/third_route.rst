Third routed layout and full sign-off, run signoff-aec1c63
==========================================================

Run signoff-aec1c63 is ``make signoff SIGNOFF_ARGS=--record`` in a clean
checkout whose ``build/`` started empty. It started at commit 0362f28, and
the checkout took in commit aec1c63 before the ECO stage, the only stage
that the later commit changes, so every stage ran on the files of aec1c63.
Stages ran on 4 threads, detailed routing and the ECO's routes on 8, and
the sign-off run on 8 jobs. From synthesis to GDS the run took 3 hours 2
minutes, on a machine that ran a CI rehearsal and clock experiments beside
it.

Synthesis and placement
-----------------------

Synthesis, placement and the clock tree gave the figures of run
signoff-efc12bc: 43,547 cells with 9,258 flops, 54,101 placed instances,
placed WNS +80.1 ps on ``clk_core`` and +145.7 ps on ``clk_rx``, and a
``clk_core`` tree of 310.8 to 357.8 ps with 88.9 ps of skew and 5,666 hold
buffers at the clock stage. The new power grid does not change placement.

Power grid
----------

Commit 0362f28 gives each macro its own straps up to M8: M5 straps every
1.08 um, M6 every 2.7 um and M7 pairs every 4.32 um over each macro, with
the M7 straps joined to M8. The M8 mesh is 2.0 um wide at a 5.4 um pitch,
since no signal uses M8, and the M9 straps under the bumps are 4.0 um wide.
Run ir-grid (Runs) found the cause on the layout of run
signoff-efc12bc: the macros' current crowded the few M5 and M6 straps over
them and ran out along M6 to M7 straps 21.6 um apart.

Global and detailed route
-------------------------

Global routing ended with no overflow in 21 minutes of routing (29 for the
stage), with setup +19.7 ps and hold met. It again dropped the trunk rule on
``clk_core_tap_west16507``. M7 carries 8.8% of its capacity, so the denser
M7 straps over the macros cost little. Detailed routing took 61 minutes with
9 minutes of pin access and ended with no violation::

   Number of violations = 18144, 3118, 2371, 66, 3, 3, 0
   Detail route setup on clk_core at slow: WNS 28.2 ps, TNS 0.0 ps, 0 failing endpoints
   Detail route hold on clk_core at fast: WNS -4.2 ps, TNS -39.7 ps, 30 failing endpoints
   Detail route hold on clk_rx at fast: WNS -5.7 ps, TNS -22.6 ps, 13 failing endpoints

ECO
---

Each round of the ECO ran in an OpenROAD session of its own (commit
f69785c), and each round now splits with a buffer halfway along any wire
that stays over the slew limit after ``repair_design`` (commit 94573c4)::

   Worst setup 28.2 ps, worst hold -5.7 ps, 381 slew or capacitance violations
   ECO round 1 split 64 wires over the slew limit
   ECO round 1 changed 697 cells and reroutes 587 nets     (160 buffers, 471 hold buffers)
   Routing violations after ECO round 1: 0
   Worst setup 22.0 ps, worst hold -6.3 ps, 5 slew or capacitance violations
   ECO round 2 split 1 wires over the slew limit
   ECO round 2 changed 16 cells and reroutes 15 nets       (3 buffers, 12 hold buffers)
   Routing violations after ECO round 2: 0
   Worst setup 22.1 ps, worst hold 4.8 ps, 0 slew or capacitance violations
   ECO round 3: nothing fails

The first round split 64 wires where 2 were needed: after ``repair_design``
the nets that it had changed still carried their extracted parasitics, which
read over the limit for wires that it had already buffered. Commit 64e20f8
on branch eco2 splits only nets whose pins and cells are as routed; on the
routed database of run signoff-efc12bc it split only the two wires that
need it. It has not run in a full flow yet.

Finish and views
----------------

The finish stage renamed 2,336 port bits to the RTL's bus bits and 35 clock
buffers that shared a name with their net, and wrote ``final.v``,
``final.lef``, ``lphy_slow.lib`` and ``lphy_fast.lib``. Its own timing on
the extracted wires::

   Final func at slow: worst setup 22.1 ps, worst hold 7.7 ps
   Final func at fast: worst setup 266.3 ps, worst hold 4.0 ps
   Final shift at fast: worst setup 6746.3 ps, worst hold 4.0 ps

The block has 59,801 logic instances (126,685 with fill, decap and taps) and
a utilization of 60.9%. ``lphy_route.png`` is this layout, reduced by ``make
picture-route``.

Own checks on the finished layout
---------------------------------

``make signoff`` ran the own checks with ``-k``::

   Clock clk_core: 8057 registers, insertion 360.9 ps, skew 98.1 ps (late 304.7 to 360.9, early from 245.8, 17.0 ps shared credit)
   FAIL clk_core insertion delay 360.9 ps is over 350 ps
   FAIL clk_core skew 98.1 ps is over 80 ps
   18 macro clock pins are outside 20.0 to 30.0 ps early (all within 10 to 40 ps, from 15.1 to 39.3 ps)
   Trunk wire: 8 nets, 729.4 um, 76.3% on M6 and M7
   FAIL only 76.3% of the trunk wire is on M6 and M7, under 90%
   LVT 59801, RVT 0, SLVT 0 (0.0%)
   11490 um2 of cells and macros in 18859 um2 of core, 60.9%
   M2 62317 um, M3 127210, M4 129907, M5 81903, M6 70516, M7 17923 um
   Layout check passed, and its bad case reported all four faults
   SCAN PASS (16 chains), scan bad case: PASS, every fault failed the check
   gate xprop: PASS, gate xprop bad case: PASS, every fault failed the check

The ``clk_core`` tree still misses both limits with routed parasitics.
Branch clk5 holds the next tree: trunk buffers kept clear of the macros, so
that global routing keeps the trunk rule, clock gates moved to the tap
nearest their registers and their roots sized by trial. It has been tried
only up to global routing, in a development run without a record, and has
not run through detailed routing yet.

Sign-off run
------------

The ``signoff run signoff/lphy.toml --record`` that ``make signoff`` started
took 89 minutes on eight jobs and ended ``SIGNOFF FAIL`` with 22 checks
passed. Its main lines::

   PASS  lock, size, placement, structure, grid, design, crossings, macros,
         equiv, parasitics, slack, corners, coverage, bench, power, exceptions,
         clocks, constrained, sdc, mutants, rtl, goals
   FAIL  electrical   fail pending/*: nothing fails under the pending row lphy:electrical: remove the row
   FAIL  ir           pass drop/VDD: 1.7169 % (at most 2.5), 12 mV at u_sideband.u_rx_queue.g_ram[0].u_ram.u_macro (4.768, 39.216)
                      pass drop/VSS: 1.824 % (at most 2.5), 12.8 mV at u_rx.u_buffer.u_edge_ram.u_macro (190.804, 23.856)
                      fail pending/*: nothing fails under the pending row lphy:ir: remove the row
   OPEN  routing      fail rules/Metal_Spacing/M6: 12, clk_core_centre16506 and eco1_slew_net3724216 at 101.802 53.504 um, ...
                      fail rules/Metal_Spacing/M7: 1, _02735_ and clk_rx_root16517 at 109.536 10.448 um
   OPEN  drc          fail gds/wires: 2 wires ... missing from the GDS: on M2 at 64.984 74.403 um, on M2 at 60.992 95.697 um
                      pass deck: ran 258 rules (0 markers outside the 18 rules that stock blocks break too)
   OPEN  lvs          fail gds/wires: the same 2 wire ends
   OPEN  gatesim      0 of 20 items passed: ERROR at 0.500 ns: pl_trdy outside Active (the bench before 7d41384)
   N/A   record       23 figures were written to runs/signoff.csv, not compared

The two failures are pending rows that the run made stale: no pin is over
the slew limit, and the static drop is 1.72% on VDD and 1.82% on VSS (an
estimate, since the macro powers rest on their stated figures). Setup and
hold are met in both modes at every corner, setup +22.1 ps at SS and hold
+3.3 ps at FF at the worst; the port skew is 34.0 ps on ``clk_core`` at SS.
Power is 156.6 mW, 111.8 mW of it in the macros (estimate). The run reads
59,801 placed cells, 489,776 um of wire, 656,818 vias and a utilization of
61.6%, and 26 of 30 mutants caught (18 of 20 in control logic).

The DRC sample of 40 windows has no marker outside the rule classes that
stock blocks break: the 15,041 markers of run signoff-efc12bc came from its
one-session ECO. The routing check finds 13 spacing markers that the router
did not report. Twelve lie on M6 between the ``clk_core`` trunk net, which
has a non-default rule, and nets of buffers that the first ECO round put
halfway along wires near it, and one on M7 beside the ``clk_rx`` root net.

The 2 wire ends missing from the GDS are the stream script's own: it dropped
stubs where the wire before them ended with no extension. The script of
commit 2e57c8f draws the stubs as rectangles instead, and the GDS streamed
again from this run's DEF passes LVS (run lvs-rect).

The gate-level bench still ran the bench of efc12bc, which checks before it
applies reset. The bench of 7d41384 starts the adapter model in reset and
changes ``test_mode`` 0.3 ns after the clock edge, as it drives the resets;
on the layout of run signoff-efc12bc all 80 runs on both netlists pass, and
so they do on this layout (run gatesim-7cd3cf7, 20 of 20 items). A change of ``test_mode``
at a ``clk_core`` edge let the synthesized netlist's reset multiplexer
pulse for an instant in zero-delay simulation, which the receive reset
synchronizer caught. ``test_mode`` is a static mode pin, so the design is
not changed for it, but the hazard stands in the list of weaknesses.
