Fourth routed layout and full sign-off, run signoff-55dd04c
===========================================================

Run signoff-55dd04c is ``make signoff SIGNOFF_ARGS=--record`` in a clean
checkout whose ``build/`` started empty. It started at commit 214aa2a, and the
checkout took in the commits up to 55dd04c during the ECO stage. Those commits
change the bench, the CI script, the scan and four-state scripts and the
documents, none of them an input of a flow stage, so every stage ran on the
files of 55dd04c and the sign-off run judged the bench of 55dd04c. Stages ran
on 4 threads, detailed routing and the ECO's routes on 8, and the sign-off run
on 8 jobs, on a machine that ran CI rehearsals and proofs beside it. From
synthesis to GDS the run took 3 hours 6 minutes, 101 minutes of it in the
three ECO rounds.

Changes since run signoff-aec1c63
---------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Cause
     - Change
   * - Receive reset status
     - ``lphy_reset_sync`` reported released while its stages still held the
       reset after a pulse with ``clk_rx`` stopped
     - 09259fc: the status also waits for the last reset stage
   * - ``clk_core`` trunk layers
     - The trunk, centre and tap buffers sat beside the macros, whose M5 to
       M7 straps left the trunk rule no room, so global routing dropped the
       rule on a tap net
     - f3ff8e0: the trunk buffers stand 5 um clear of every macro, and the
       clock cells stay locked through global route and the ECO
   * - Routing markers
     - The trunk rule spaced other nets 64 nm from a triple-width wire on M6
       and M7, where the spacing table asks 72 nm, and the first ECO round
       split 64 wires, many of them beside the trunk, where 2 needed it
     - c42b07a: the rule takes the table's spacing. f3ff8e0: the ECO splits
       only nets whose pins and cells are as routed
   * - Macro clock window (DR-7)
     - The 20 to 30 ps aim came from the plan's estimate, not from the routed
       paths
     - 4978d71 and 3b23ab1: the window from the routed paths of run
       signoff-aec1c63 (plan, *Window from the routed paths*), 10 to 194.4 ps
       early, with 20 to 30 ps still reported as the aim
   * - Third receive-queue macro
     - Ring-head gates shared between two heads pulled 14 capture registers
       to the macro's west side
     - 294eaf3: every register behind a shared gate is pulled beside its
       macro
   * - Mutant survivors
     - No bench run answered the SBINIT handshake with SBINIT_RSP alone, and
       five survivors had only prose
     - e558947: the sideband run answers with SBINIT_RSP alone. Proofs of
       mutants 1, 4, 7 and 102 (``make mutant-proofs``, run equiv-ed1bf38)

Synthesis, placement and the clock tree
---------------------------------------

Synthesis gave 43,564 cells with 9,258 flops. Placement pulled 968 read
capture registers beside their macros and placed 54,298 instances, with a
placed WNS of +84.8 ps on ``clk_core`` and +89.4 ps on ``clk_rx``, as in run
place-rxq. The clock stage read, on placement parasitics::

   Clock clk_core: 8057 registers, insertion 299.4 to 344.7 ps, skew 87.7 ps, clock pin slew up to 42.7 ps at slow
   Clock clk_rx: 605 registers, insertion 199.9 to 226.7 ps, skew 53.0 ps, clock pin slew up to 56.5 ps at slow
   Macro clocks: 23 of 30 pins 20 to 30 ps early, all from 22.5 to 33.8 ps
   Clock buffers: 1376, 40 of them balancing gates
   Hold buffers: 5390

Global and detailed route
-------------------------

Global routing kept the trunk rule on every trunk net (no GRT-0273) and ended
with no overflow, setup +7.9 ps at SS and hold -13.6 ps at FF on 4
endpoints. Detailed routing took 49 minutes and ended with no violation::

   Number of violations = 18996, 3309, 2580, 92, 3, 3, 0
   Detail route setup on clk_core at slow: WNS -4.8 ps, TNS -4.8 ps, 1 failing endpoints
   Detail route hold on clk_core at fast: WNS -7.5 ps, TNS -94.8 ps, 41 failing endpoints

ECO
---

The three rounds ran on the parasitics of the previous route::

   Worst setup -4.8 ps, worst hold -7.5 ps, 864 slew or capacitance violations
   ECO round 1 split 5 wires over the slew limit
   ECO round 1 changed 740 cells and reroutes 650 nets
   Worst setup 6.6 ps, worst hold -3.6 ps, 142 slew or capacitance violations
   ECO round 2 split 5 wires over the slew limit
   ECO round 2 changed 80 cells and reroutes 69 nets
   Worst setup 6.6 ps, worst hold -13.5 ps, 42 slew or capacitance violations
   ECO round 3 split 4 wires over the slew limit
   ECO round 3 changed 41 cells and reroutes 32 nets
   Routing violations after ECO round 3: 0

The wire split now touches only unchanged nets, 14 of them in the three
rounds instead of 64 in the first round of run signoff-aec1c63. Two of the 14
were clock nets: the first net of the tree behind the gate of receive-queue
ring head 1, from its root buffer to 16 buffers up to 40 um north. Its routed
slew was 135 ps at SS. The split put a ``BUFx4`` on two branches of the
balanced, locked tree, and the 16 registers behind them arrive 40 ps late.

The slew violations did not fall to zero. ``repair_design`` buffers a net
whose extracted wire is too slow, but it judges the new nets that it makes
with no parasitics (EST-0027), so the next route finds many of them over the
limit again. Most of the violations of the later rounds lie on the ring-head
registers of the receive queue, which placement pulls beside the macros, 40
um from the readers in their column.

Finish
------

The block has 59,987 logic instances (126,273 with fill, decap and taps) and
a utilization of 61.0%. The finish stage's own timing on the extracted
wires::

   Final func at slow: worst setup 6.7 ps, worst hold 12.2 ps
   Final func at fast: worst setup 253.5 ps, worst hold 0.3 ps
   Final shift at fast: worst setup 6757.0 ps, worst hold -2.1 ps

The shift hold of -2.1 ps at FF on two ``clk_sb`` endpoints is the flow's own
reading with all corners loaded. Sign-off, one corner at a time, meets hold
in shift (below). ``lphy_route.png`` is this layout, reduced by ``make
picture-route``.

``make views`` wrote the views into the run's ``build/views/``, and ``make
views-check`` on that build read every view back, with worst setup +7.4 ps
at SS in func and worst hold +0.3 ps at FF in shift from the timing models,
and its two bad cases failed as they must.

Own checks on the finished layout
---------------------------------

::

   Clock clk_core: 8057 registers, insertion 386.3 ps, skew 135.0 ps (late 292.6 to 386.3, early from 234.3, 16.9 ps shared credit)
   FAIL clk_core insertion delay 386.3 ps is over 350 ps
   FAIL clk_core skew 135.0 ps is over 80 ps
   14 macro clock pins are outside 20.0 to 30.0 ps early
   Trunk wire: 8 nets, 728.2 um, 98.5% on M6 and M7
   The clock trunks pass
   Layout check passed
   SCAN PASS, scan bad case: PASS, every fault failed the check
   gate xprop: PASS, gate xprop bad case: PASS, every fault failed the check

All 30 macro clock pins lie inside the routed window of 10 to 194.4 ps early
(11.4 to 37.5 ps), and 16 inside the 20 to 30 ps aim. The trunk is 98.5% on M6
and M7 in the final layout (76.3% in run signoff-aec1c63), so the change of
f3ff8e0 holds through both routers and the ECO.

The latest ``clk_core`` registers, at 386.3 and 375.6 ps, are the ring-head
registers behind the two split branches. The latest register behind any
other leaf net arrives at 343.4 ps. Without the split the insertion would be
343.4 ps, inside the limit, and the skew 92.2 ps, still over it.

The ``clk_core`` skew
---------------------

Three attempts at the skew, each judged at the clock stage on the placement
of run signoff-aec1c63:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Insertion (ps)
     - Skew (ps)
     - Kept
   * - Trunk buffers 5 um clear of the macros
     - 306.1 to 350.2
     - 84.0
     - yes (f3ff8e0)
   * - Each gate split to the tap nearest the mean of its registers
     - 321.0 to 363.4
     - 85.8, and ``clk_rx`` clock pin slew 56.5
     - no (c87010a)
   * - Cluster reach of 24 um and larger roots for the late gates
     - latest 347.5 against 343.6
     - not measured, stopped
     - no

The late tail comes from wide leaf clusters (106 registers over 45 x 46 um
under one gate) and from the receive-queue ring-head gates on the
west-south-west tap. The early and late derates (0.95 and 1.11) on about 250
ps of unshared path add about 40 ps to any nominal spread, so the tree must
be built to about 40 ps nominal, which none of the three reached.

A fourth trial moved each clock gate that drives a pulled ring head to the
middle of its registers before the tree is built. At the clock stage of the
same placement it read 299.7 to 343.8 ps and 86.0 ps, and the first net of
ring head 1 read 76.0 ps of slew on placement parasitics, against 71.2 ps
without the move. The gate's distance is therefore not the cause of that
net's slew: the root buffer drives 16 ``BUFx12f`` inputs (27 to 36 fF) over
up to 40 um. The trial was not kept.

Sign-off run
------------

The ``signoff run signoff/lphy.toml --record`` that ``make signoff``
started took 47 minutes on eight jobs and ended ``SIGNOFF FAIL`` with 25
checks passed. Its main lines::

   PASS  lock, placement, size, structure, grid, crossings, design, equiv, lvs,
         coverage, parasitics, slack, corners, bench, macros, power, drc, ir,
         gatesim, exceptions, constrained, sdc, mutants, rtl, goals
   FAIL  electrical   fail slew/func/SS: 12 pins over; worst load_slew24393/A 0.1653 ns (at most 0.12), wire24392/A 0.1652 ns (at most 0.12)
   FAIL  clocks       fail slew/func/TT: 67.636 ps (at most 60), u_tx.repair_select[80]_reg/CLK; 13 of 9258 pins over
   OPEN  routing      fail rules/Metal_Spacing/M6: 6 ..., clk_core_centre16662 and net23609 at 100.520 47.168 um, ...
                      fail rules/Metal_Spacing/M7: 3 ..., _09117_ and clk_core_tap_west16663 at 36.096 33.275 um, ...
   PASS  ir           drop/VDD 1.7139 % (at most 2.5), 12 mV at u_sideband.u_rx_queue.g_ram[0].u_ram.u_macro (4.768, 39.216)
                      drop/VSS 1.818 % (at most 2.5), 12.7 mV at u_rx.u_buffer.u_edge_ram.u_macro (190.804, 23.856)
   N/A   record       23 figures were written to runs/signoff.csv, not compared

Setup and hold are met in both modes at every corner: setup +7.4 ps at SS
(``rx_valid[6]`` into the edge lane buffer's write data) and hold +0.3 ps at
FF into a transmit-queue macro (estimate). The port skew is 27.6 ps on
``clk_core`` at SS. Power is 156.5 mW (estimate). The run reads 515,455 um of
wire and a cell area of 8,787 um2. The bench passes all ten runs, and 26 of
30 mutants are caught, 19 of 20 in control logic. The DRC sample of 40
windows has no marker outside the 16 rule classes that stock blocks break,
and LVS passes with the GDS stream of commit 2e57c8f.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - signoff-aec1c63
     - signoff-55dd04c
   * - Receive reset status (``design.stopped_clock``)
     - listed miss
     - passes (``tests/resets/run.sh``)
   * - Trunk on M6 and M7
     - 76.3% of 729.4 um
     - 98.5% of 728.2 um
   * - ``clk_core`` insertion / skew, routed
     - 360.9 / 98.1 ps
     - 386.3 / 135.0 ps (343.4 / 92.2 ps without the split branches)
   * - Macro clock pins
     - 12 of 30 in 20 to 30 ps, all in 10 to 40 ps
     - all 30 in the routed window of 10 to 194.4 ps, 16 in 20 to 30 ps
   * - Routing markers of sign-off
     - 13
     - 9
   * - Wires split by the ECO
     - 64 in the first round
     - 14 in three rounds, 2 of them clock nets
   * - Slew at SS / clock pin slew at TT
     - met / met
     - 12 pins over / 13 pins over
   * - Third receive-queue macro, capture registers on the pin side
     - 82.5%
     - 100% (run place-rxq, same placement)
   * - Mutants caught, all / control
     - 26 / 18
     - 26 / 19, and 1, 4, 7 and 102 proved
   * - Static IR drop, VDD / VSS
     - 1.72% / 1.82%
     - 1.71% / 1.82%
   * - Worst setup / hold at sign-off
     - +22.1 / +3.3 ps
     - +7.4 / +0.3 ps

What failed or went unchecked
-----------------------------

- ``clk_core`` insertion 386.3 ps and skew 135.0 ps against 350 and 80 ps
  (``make check-clock``). The ECO split two branches of the ring-head tree,
  and the tree is built to more than 40 ps nominal skew.
- Slew at SS on 12 pins (``electrical``), up to 165.3 ps against 120 ps,
  9 of them on three ring-head nets of the receive queue and their ECO
  buffers.
- Clock pin slew at TT on 13 of 9,258 pins (``clocks``), up to 67.6 ps on
  ``u_tx.repair_select[80]_reg/CLK`` against 60 ps. At SS on the extracted
  wires the pins over 55 ps lie on three leaf nets. The worst leaf, behind
  ``clkbuf_3_2__f_clk_core_tap_east_south_west16669_cluster_016693``, drives
  13 registers up to 24 um from its buffer with 15.9 fF of wire. The clock
  stage estimates clock wires on M6 and read 42.7 ps, while the leaf wires
  are routed on the lower layers.
- Nine spacing markers of sign-off's routing check beside the trunk nets,
  6 on M6 and 3 on M7, 13 in run signoff-aec1c63. Each is a wire 64 nm from
  a trunk wire over a parallel run of about 3 um. The nets beside the trunk
  include buffers of the ECO (``net23609``, ``net24328``, ``net24385``) and
  nets that the ECO rerouted. Whether the router held them to the rule's
  72 nm in detailed routing and the ECO's route lost it was not checked.
- The DRC deck ran on 40 of the 200 windows, as in every run.
- The flow's own shift hold at FF reads -2.1 ps with all corners loaded;
  sign-off, which reads one corner at a time, meets it.
