Second routed layout and full sign-off, run signoff-efc12bc
===========================================================

Run signoff-efc12bc is ``make signoff SIGNOFF_ARGS=--record`` in a clean
checkout whose ``build/`` started empty. It started at commit ba53c7c. The
checkout then took in the later commits up to efc12bc, each before the stage
that reads the files it changes (the finish stage, the ECO, the own layout
checks and the sign-off configuration), so every stage ran on the files of
efc12bc. Stages ran on 4 threads, detailed routing on 8, and the sign-off
run on 8 jobs. From synthesis to GDS the run took 3 hours 4 minutes, on a
machine that ran a CI rehearsal beside it during detailed routing.

Synthesis and placement
-----------------------

Synthesis and placement gave the figures of run route-319dba3: 43,547 cells
with 9,258 flops, 54,101 placed instances, placed WNS +80.1 ps on
``clk_core`` and +145.7 ps on ``clk_rx``. Synthesis now also writes
``1_synth_bus.v`` with the RTL's bus ports, which sign-off reads.

Clock tree
----------

The clock stage balances the ``clk_core`` clock gates on legalized timing
and locks the tree before the macro clocks are hung. The trunk rule is now
triple width with double spacing on M6 and M7, since the deck forbids a
width at an even multiple of the minimum (M6.W.3 and M7.W.3)::

   Gate balance round 4: gates 312.0 to 341.3 ps, aim 327.2 ps, latest register 345.1 ps, 29.2 ps a buffer
   Kept 119 delay buffers to balance the clk_core gates
   Setup at slow on clk_core: WNS 8.76 ps, TNS 0.0 ps, 0 failing endpoints
   Hold at fast on clk_core: worst 3.88 ps, 0 failing endpoints
   Clock clk_core: 8057 registers, insertion 310.8 to 357.8 ps, skew 88.9 ps, clock pin slew up to 36.1 ps at slow
   Clock clk_rx: 605 registers, insertion 196.0 to 212.7 ps, skew 41.6 ps, clock pin slew up to 30.1 ps at slow
   Clock clk_sb: 596 registers, insertion 208.1 to 229.2 ps, skew 62.8 ps, clock pin slew up to 26.6 ps at slow
   Macro clocks: 18 of 30 pins 20 to 30 ps early, all from 21.4 to 39.0 ps
   Hold buffers: 5666
   Instances after the clock tree: 62089

Global and detailed route
-------------------------

Global routing ended with no overflow in 30 minutes, with setup +22.2 ps
and hold met (+4.7 ps) on ``clk_core``. It again dropped the trunk rule on
``clk_core_tap_west16507`` to relieve congestion. Detailed routing took 52
minutes after 9 minutes of pin access and ended with no violation::

   Number of violations = 17565, 3039, ..., 1, 1, 0
   Detail route setup on clk_core at slow: WNS 38.5 ps, TNS 0.0 ps, 0 failing endpoints
   Detail route hold on clk_core at fast: WNS -5.2 ps, TNS -20.4 ps, 13 failing endpoints
   Detail route hold on clk_rx at fast: WNS -1.3 ps, TNS -2.3 ps, 2 failing endpoints

ECO
---

The ECO now repeats its repair and route in up to three rounds, each on the
parasitics extracted after the last. Each round's route ended with no
violation, and no pin lost its access::

   Round 1: worst setup 38.5 ps, worst hold -5.2 ps, 269 slew or capacitance violations
   ECO round 1 changed 557 cells and reroutes 505 nets        (130 buffers, 426 hold buffers)
   Round 2: worst setup 36.8 ps, worst hold -9.3 ps, 12 slew or capacitance violations
   ECO round 2 changed 15 cells and reroutes 13 nets          (6 buffers, 9 hold buffers)
   Round 3: worst setup 36.7 ps, worst hold 5.0 ps, 2 slew or capacitance violations
   ECO round 3 changed 0 cells and reroutes 0 nets
   Round 4: worst setup 36.7 ps, worst hold 5.0 ps, 2 slew or capacitance violations
   Violations remain after 3 ECO rounds

As in run eco-74e1934, the first round's reroute moved a few hold paths by
about 10 ps, which the second round mended. The two slew misses left
(120.67 and 120.14 ps against 120 ps) are ones that ``repair_design`` does
not change. Round 3 still routed for about 15 minutes with nothing to route;
commit 2acfa2d ends the stage in that case.

Finish and views
----------------

The finish stage renamed 2,336 port bits to the RTL's bus bits and 35 clock
buffers that shared a name with their net, and wrote ``final.v`` with bus
ports, ``final.lef``, ``lphy_slow.lib`` and ``lphy_fast.lib`` (one session a
corner). Its own timing on the extracted wires::

   Final func at slow: worst setup 36.7 ps, worst hold 8.6 ps
   Final func at fast: worst setup 264.6 ps, worst hold 4.6 ps
   Final shift at fast: worst setup 6745.7 ps, worst hold 4.6 ps

The block has 59,762 logic instances (126,655 with fill, decap and taps), a
utilization of 60.9% and 486,765 um of wire with 649,462 vias.
``lphy_route.png`` is this layout, reduced by ``make picture-route``.

Own checks on the finished layout
---------------------------------

``make signoff`` ran the own checks with ``-k``::

   Clock clk_core: 8057 registers, insertion 363.1 ps, skew 102.2 ps (late 302.2 to 363.1, early from 244.0, 16.8 ps shared credit)
   FAIL clk_core insertion delay 363.1 ps is over 350 ps
   FAIL clk_core skew 102.2 ps is over 80 ps
   FAIL u_sideband.u_rx_queue.g_ram[0].u_ram.u_macro/rclk is clocked 45.9 ps early, outside 10 to 40 ps
   FAIL u_sideband.u_rx_queue.g_ram[1].u_ram.u_macro/rclk is clocked 44.2 ps early, outside 10 to 40 ps
   16 macro clock pins are outside 20.0 to 30.0 ps early
   Trunk wire: 8 nets, 722.2 um, 76.6% on M6 and M7
   FAIL only 76.6% of the trunk wire is on M6 and M7, under 90%
   LVT 59762, RVT 0, SLVT 0 (0.0%)
   11483 um2 of cells and macros in 18859 um2 of core, 60.9%
   M2 61998 um, M3 125296, M4 127759, M5 83505, M6 72528, M7 15679 um
   Layout check passed
   The layout check missed: is open from
   SCAN PASS (16 chains), scan bad case: PASS, every fault failed the check
   gate xprop: PASS, gate xprop bad case: PASS, every fault failed the check

The ``clk_core`` tree is 27 ps faster and its skew 26 ps smaller than in run
route-319dba3, and still misses both limits with routed parasitics. The
trunk lost share on M6 and M7 where the global router dropped the rule of
one tap net and where the trunk's ends reach the taps on M4 and M5. The
layout check itself passed; its bad case failed because the three fill cells
it removed lay beside buffers that it widens, which covered the gaps. Commit
fbbce31 removes fill cells away from those buffers, and on this layout the
bad case then reported all four faults (run badlayout-fbbce31).

Sign-off run
------------

The ``signoff run signoff/lphy.toml --record`` that ``make signoff`` started
took 67 minutes on eight jobs and ended ``SIGNOFF FAIL`` with 19 checks
passed. Its main lines::

   PASS  lock, placement, size, structure, grid, design, crossings, parasitics,
         corners, equiv, exceptions, constrained, sdc, coverage, bench, macros,
         mutants, rtl, goals
   OPEN  electrical   fail slew/func/SS: 2 pins over; worst _75421_/A 0.1207 ns (at most 0.12), _65788_/B1 0.1201 ns
   FAIL  slack        fail pending/*: nothing fails under the pending row lphy:slack: remove the row
   FAIL  lvs          fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS: on M2 at 84.936 2.043 um, ...
   FAIL  clocks       fail pending/*: nothing fails under the pending row lphy:clocks: remove the row
   FAIL  power        fail pending/*: nothing fails under the pending row lphy:power: remove the row
   OPEN  drc          fail rule/V1.M2.EN.2: 14102, rule/M3.S.6: 813, rule/M2.S.6: 121, rule/V1.S.3: 5, gds/wires: 8
   OPEN  ir           fail drop/VDD: 10.598 % (at most 2.5), 74.2 mV at u_rx.u_buffer.u_edge_ram.u_macro (190.804, 23.856)
   OPEN  gatesim      fail synth/test=workload: ... ERROR at 0.500 ns: pl_trdy outside Active, state 8 (and every other run)
   OPEN  routing      Corner_Spacing M2 402, M3 3661, M4 2761, M5 374, M6 11, M7 2; Min_Area 16,186; Metal_Spacing 21
   FAIL  record       fail pending/*: nothing fails under the pending row lphy:record: remove the row
         note: 23 figures were written to runs/signoff.csv, not compared

Four of the failures are pending rows that the run made stale: setup and hold
are met in both modes at every corner (setup +36.7 ps and hold +4.6 ps at the
worst corner), the port skew is 38.2 ps, power is 156.4 mW (111.8 mW of it in
the macros, an estimate from their stated figures), and the figures are now
in ``runs/signoff.csv``. Those rows are gone from ``signoff/pending``. The
clock figures of signoff, over the registers' mean arrivals at SS, are a
latency of 293.1 ps and a skew of 58.2 ps on ``clk_core``. The run reads
59,762 placed cells, 486,765 um of wire, 649,462 vias and a utilization of
61.5%.

The routing and DRC markers come from the ECO. Its second and third rounds
ran a second and third detailed route in the same session, and those routes
wrote wires against cells that the rounds had moved since the first. The
router reported no violation after any round, but ``drt::check_drc`` on a
20 x 20 um box in the south-west corner found 25,321 markers in the ECO's
database against none in the database of the detailed route stage, and 5 in
the one-round ECO database of run route-319dba3. The ECO now runs each round
in an OpenROAD session of its own; on this run's routed database that gave
the same rounds and slack, and 1 marker in the same box (run eco-rounds).

The LVS failure is the GDS stream's: at 8 wire ends KLayout's DEF reader
joined a router stub of 3 to 9 nm with no extension into the wire before it,
and the joined path lost that wire's end extension. Run lvs-gdsfix streamed
the same DEF with the stubs dropped and passed LVS.

The gate-level bench binds to both netlists now that they carry the RTL's bus
ports, and stops every run at 0.5 ns: ``pl_trdy`` is high outside Active at
the first clock edge. The adapter model of the bench starts with its reset
flag clear and checks that edge before the bench applies reset, while the
netlist's registers, the reset synchronizer's among them, hold their random
start values. The static drop of 10.6% is worst at the east edge lane-buffer macro,
and the macros carry
111.8 mW of the 156.4 mW.
