First routed layout, runs route-319dba3 and signoff-3ccd047
===========================================================

Run route-319dba3 is ``make final`` on a machine whose ``build/`` started
empty, so every stage from synthesis on ran from committed files. It started
at commit 7391d6a, and its ECO retry and finish stage ran with the scripts of
commit 319dba3. Synthesis and placement gave the same figures as run place-rxmirror
(43,547 cells, 54,101 placed instances, placed WNS +80.1 ps on ``clk_core``
and +145.7 ps on ``clk_rx``). Stages ran on 4 threads, global and detailed
routing on 8.

Clock tree
----------

The committed ``cts.tcl`` on this placement reported, at SS with the derates
and placement parasitics::

   Setup at slow on clk_core: WNS 17.18 ps, TNS 0.0 ps, 0 failing endpoints
   Hold at fast on clk_core: worst -0.98 ps, 11 failing endpoints
   Setup at slow on clk_rx: WNS 108.04 ps, TNS 0.0 ps, 0 failing endpoints
   Clock clk_core: 8057 registers, insertion 308.2 to 366.3 ps, skew 100.8 ps, clock pin slew up to 35.9 ps at slow
   Clock clk_rx: 605 registers, insertion 197.9 to 213.8 ps, skew 41.3 ps, clock pin slew up to 29.7 ps at slow
   Clock clk_sb: 596 registers, insertion 208.0 to 222.4 ps, skew 55.9 ps, clock pin slew up to 36.5 ps at slow
   Macro clocks: 14 of 30 pins 20 to 30 ps early, all from 9.7 to 33.6 ps
   Clock buffers: 1409, 73 of them balancing gates
   Hold buffers: 5903
   Instances after the clock tree: 62285

The tree misses both of its own limits on this placement, which the earlier
placement of run cts-3ea9374 nearly met. The arrivals of the ``clk_core``
registers spread from 308.9 ps (1%) to 350.6 ps (99%), and the tail from 351
to 366 ps is the single clock gate ``u_sideband.u_rx_queue.g_heads.g_head[0].head_clk``.
Its 96 registers (``train_msg_in``) lie far from the gate, toward the
training logic, so its leaf tree has four levels where the other gates have
two or three. The gate balancing only delays early gates, so this late gate
sets both the insertion delay and the skew. With the 0.95 and 1.11 derates,
about 40 ps of the skew is derate on the unshared path, and the late spread
must come to about 35 ps to meet the 80 ps limit.

Global route
------------

Global routing on M2 to M7 needed 39 extra iterations to clear its overflow
and took 19.5 minutes. It ended with none, and with the double-width rule
dropped on one trunk net::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_core_tap_west16507
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              175109        105463           60.23%             0 /  0 /  0
   M3              377513        202421           53.62%             0 /  0 /  0
   M4              486545        222560           45.74%             0 /  0 /  0
   M5              477744        149157           31.22%             0 /  0 /  0
   M6              362353        122117           33.70%             0 /  0 /  0
   M7              388217         28928            7.45%             0 /  0 /  0
   Total          2267481        830646           36.63%             0 /  0 /  0
   Global route setup on clk_core at slow: WNS 8.5 ps, TNS 0.0 ps, 0 failing endpoints
   Global route hold on clk_core at fast: WNS 4.9 ps, TNS 0.0 ps, 0 failing endpoints
   Global route setup on clk_rx at slow: WNS 100.2 ps, TNS 0.0 ps, 0 failing endpoints
   Instances after global routing: 63413

The congestion map (``build/lphy/congestion.png``) is busy over most of the
core, most of all in the band between the adapter-side registers and the row
of lane-buffer macros, and along the south strip. M7 carries little.

Detailed route
--------------

With the fill and decap cells placed first and the adjustments of 0.65 on M2
and 0.45 on M3, detailed routing converged in 40 minutes after 6 minutes of
pin access::

   Start 0th optimization iteration.   Number of violations = 16843.
   Start 1st optimization iteration.   Number of violations = 2968.
   Start 2nd optimization iteration.   Number of violations = 2204.
   Start 3rd optimization iteration.   Number of violations = 78.
   ...                                 Number of violations = 0.
   Total wire length = 487716 um.
   Total number of vias = 645117.
   Detail route setup on clk_core at slow: WNS 10.8 ps, TNS 0.0 ps, 0 failing endpoints
   Detail route hold on clk_core at fast: WNS -4.4 ps, TNS -41.1 ps, 23 failing endpoints
   Detail route setup on clk_rx at slow: WNS 102.3 ps, TNS 0.0 ps, 0 failing endpoints
   Detail route hold on clk_rx at fast: WNS -0.5 ps, TNS -0.5 ps, 1 failing endpoints

The slack comes from the router's extraction with the kit's rules at both
corners. The ECO stage then found 270 slew or capacitance misses and 294 hold
endpoints under its 5 ps margin.

ECO
---

The scripted ECO (``flow/scripts/eco.tcl``) reads the router's parasitics,
repairs slew and capacitance, then hold with a 5 ps margin, legalizes only
the new and resized cells, takes the wires off the nets they touch and routes
those nets again::

   Worst setup 10.8 ps, worst hold -4.4 ps, 270 slew or capacitance violations
   [INFO RSZ-0038] Inserted 139 buffers in 84 nets.
   [INFO RSZ-0032] Inserted 300 hold buffers.
   ECO changed 441 cells and reroutes 383 nets

Its first run stopped in the first pass of the router::

   [ERROR DRT-1231] Pin tx_data\[109\]_reg/SE does not have access point

The flop and every cell within a micron of it were unchanged (same masters,
places and fill). Its scan-enable net was rerouted because a cell on it had
changed, and in the crowded south strip the wires kept around the flop left
its pin no access point. A second run that also took the wires off every
neighbour of the changed cells rerouted 5,933 nets and stopped on the same
pin. The committed stage reads the stopped pin from its log, frees the nets of
the cells within a micron of it and routes again; the second attempt passed
the first pass with 2,490 violations and no stop.

The retry got past the pin, but the router then stalled at 862 violations
(481 shorts, 231 end-of-line keep-out, 80 metal spacing, 33 cut spacing, 27
end-of-line spacing, 10 cut shorts, spread over the core, mostly on M2) from
its fourth pass to its 64th. Taking the changed nets' wires off again before
the retry gave the same count, so the partial wires of the first attempt are
not the cause. The ECO's layout is routed with those violations; the cause is
open. Timing after the ECO, on extracted parasitics::

   ECO setup on clk_core at slow: WNS 10.1 ps, TNS 0.0 ps, 0 failing endpoints
   ECO hold on clk_core at fast: WNS -8.8 ps, TNS -15.4 ps, 2 failing endpoints
   ECO setup on clk_rx at slow: WNS 103.7 ps, TNS 0.0 ps, 0 failing endpoints
   ECO hold on clk_rx at fast: WNS 5.0 ps, TNS 0.0 ps, 0 failing endpoints

Finish and GDS
--------------

The finish stage found no open sites to fill, wrote the final database, DEF
and netlist, and timed each mode in its own session (func: setup +10.1 ps at
SS, hold -8.8 ps at FF; shift: hold +1.4 ps at FF). The GDS was streamed with
the platform's layer map, the cell layouts merged and the two register-file
macros left as black boxes::

   Black box fakeregfile_64x64
   Black box fakeregfile_32x46
   Via VIA56: 17228 in the signal wiring, 17228 in the GDS
   Via VIA67: 4026 in the signal wiring, 4026 in the GDS
   Wrote build/lphy/final.gds with 108 cells

``lphy_route.png`` is the finished layout, reduced by ``make picture-route``.

Own checks on the finished layout
---------------------------------

``make signoff`` ran the own checks with ``-k``::

   Clock clk_core: 8057 registers, insertion 390.2 ps, skew 128.2 ps (late 304.9 to 390.2, early from 244.9, 17.1 ps shared credit)
   FAIL clk_core insertion delay 390.2 ps is over 350 ps
   FAIL clk_core skew 128.2 ps is over 80 ps
   17 macro clock pins are outside 20.0 to 30.0 ps early
   Trunk wire: 8 nets, 818.9 um, 82.6% on M6 and M7
   FAIL only 82.6% of the trunk wire is on M6 and M7, under 90%
   LVT 59750, RVT 0, SLVT 0 (0.0%)
   11480 um2 of cells and macros in 18859 um2 of core, 60.9%
   Error: check_layout.tcl, 160 invalid command name "odb::dbWireShapeItr"
   %Error: build/scan/lphy_top.v:195410:20: Unsupported in C: Instance has the same name as variable: 'macro_clock16634'
   gate xprop: FAIL compiling

With the routed parasitics the ``clk_core`` tree is 24 ps slower and its
skew 27 ps larger than the clock stage estimated with M6 wires, because the
leaf nets run on M2 to M4. Four macro read clocks fall outside the 10 to 40
ps limits of the check (two at 40.3 ps, two at 2.9 ps). The layer check stops
on an iterator that the Tcl interface of this OpenROAD does not have, so
wire use by layer is not measured by it. The scan and four-state simulations
did not build: the clock stage names each inserted buffer and its output net
alike (40 cells), which a Verilog netlist cannot declare.

Sign-off run
------------

Run signoff-3ccd047 is the ``signoff run signoff/lphy.toml`` that ``make
signoff`` started on this layout, with the bench of commit 3ccd047. Its main
lines::

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  lvs          7 of 7 items passed
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  corners      11 of 11 items passed
   FAIL  slack        38 of 42 items passed
         fail hold/func/FF: -0.008823 ns (at least 0), u_rx.physical[139]_reg/QN to u_tx.position_words[14]_reg/SI; 2 of 19581 endpoints miss
         fail hold/func/TT: -0.002167 ns (at least 0), u_rx.physical[257]_reg/QN to u_tx.position_words[129]_reg/SI; 1 of 19581 endpoints miss
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 9 pins over; worst _51340_/C2 0.1252 ns (at most 0.12)
   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M7: 1 in routing/violations.txt: clk_rx_tap_west16519 and net23887 at 77.456 18.702 um
   FAIL  drc          3 of 4 items passed
         fail rule/M6.W.3: 6 of 'M6 vertical width may not be an even integer multiple of its minimum width'
         note: the deck ran on 40 of the die's 200 windows; --seed draws others
   FAIL  parasitics   0 of 3 items passed
   FAIL  clocks       21 of 22 items passed
         fail port_skew/func/SS/clk_core: 0.060736 ns (at most 0.05), train_msg_in[85]_reg/CLK at 0.3541, mean 0.2934; 2 of 2159 port registers over
   PASS  sdc, constrained, exceptions, goals, coverage, mutants, bench
   ERROR record       error run: runs/signoff.csv has no row for lphy: run once with --record, and commit it
   ERROR equiv, rtl, structure, crossings, gatesim, power, ir
         error run: yosys exited with 1: final.v:195410: ERROR: Cannot add cell `\macro_clock16634' because a signal with the same name was already created

The run took 53 minutes on eight jobs and ended ``SIGNOFF FAIL`` with 15
checks passed. Its figures include a signoff clock latency of 293.4 ps and
skew of 79.2 ps on ``clk_core`` at SS (its own measure, over the registers'
mean arrivals), a wire length of 486,733 um (M2 61,746, M3 125,134, M4
128,644, M5 83,650, M6 71,617, M7 15,942 um), 648,829 vias and a
utilization of 61.5%. Setup is met in both modes at SS, TT and FF (+11.5 ps
at SS). The hold misses are on scan-in
paths between neighbouring chain flops under different clock gates, which the
ECO meant to mend. The signoff router check finds one marker where the ECO's
router reported 862, since it leaves out the router's markers at its tiles'
edges; opens and shorts pass. The DRC deck ran on a sample of 40 of 200
windows. The netlist errors all come from the 40 clock buffers that share a
name with their net.

Run finish-a952285 reran the finish stage of commit a952285, which renames
those buffers, on the same ECO database, in a build folder of its own, and
then the checks that had stopped (``signoff run --only
rtl,structure,crossings,equiv,parasitics,power,ir`` with the files pointed
at that folder, and the own scan and four-state simulations)::

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  structure    5 of 6 items passed
         fail constant_output: 29 constant outputs not listed under [[allow]] what = "constant_output": pl_cerror, pl_lnk_cfg[2], pl_speedmode[0], pl_speedmode[1], pl_speedmode[2] and 24 more
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 90 crossings with no [[crossing]] entry
   ERROR power        error run: the final netlist lacks the RTL's ports lp_data, pl_data, lp_state_req, pl_state_sts, pl_speedmode and 13 more
   ERROR ir           (the same)
   SCAN PASS (16 chains)
   gate xprop: PASS

The remaining netlist faults are the project's own: the synthesis writes
bit-blasted ports, and the configuration lists no crossings and no constant
outputs yet. Each miss stands in ``signoff/pending`` with its figure.
