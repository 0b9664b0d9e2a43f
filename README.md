# Hornero-LPHY

Hornero-LPHY is the logical PHY of one x32 Advanced-package UCIe module, built
for automotive grade on ASAP7 at 1.0 GHz. It moves 256-byte flits between the
die-to-die adapter on the north edge (RDI, 512 bits a cycle) and the
electrical PHY on the south edge (34 physical lanes each way, 16 bits a lane a
cycle), runs the sideband, trains the link and holds the PHY's registers. The
block is one flat level, `lphy` (top module `lphy_top`), with about 54,000
placed instances and 15 register-file macros.

![Finished layout of run prove-21f0544](runs/lphy_route.png)

## Status

The design is routed to GDS and is not signed off: `signoff` passes
(`SIGNOFF PASS`), but the own check `make check-clock` fails on the
`clk_core` insertion delay and skew. Release 1.6 carries the RTL of commit
75ee84a, which mends four faults at the ports (see *RTL freeze*), and its
layout is run prove-21f0544: `make final` in a fresh clone of 21f0544, with
stages 1 to 10 taken from run prove-ba30dfb, whose inputs are the same by
content, then `make views`, `signoff run signoff/lphy.toml -j 8 --record`
with the lock beside the clone, `make -k layout-checks` and `make
views-check` in that clone (run record *Release 1.6*). Sign-off ends
`SIGNOFF PASS` with 28 checks passed, and with 29 in run release-87c9397,
`signoff run --release` on the same build with commit 87c9397, which holds
the record, checked out. Every macro clock
pin lies inside its window, 17.0 to 49.8 ps early against 10 to 194.4 ps,
since the clock stage now reads the macro clock offsets on a global route of
the finished trees and takes a delay buffer out of each pin under 30 ps
there; in release 1.5 one write clock was 6.8 ps early. No pin is over the
slew limit at any corner in either mode, and no input pin on a clock net is
over the 60 ps that the constraints set on clock paths (54.4 ps at worst at
SS). Setup and hold are met in both modes at every corner (+77.5 and
+4.7 ps at worst), the final netlist is equivalent to the synthesized
one, and the gate-level bench passes. The own clock check fails: `clk_core`
has 351.9 ps of insertion and 85.2 ps of skew routed, against 350 and 80 ps,
and against the best figures that have stood, 351.3 ps (release 1.4) and
84.0 ps (release 1.5). Timing is at SS, TT and FF with the derates for OCV
and aging and the uncertainties. The macros' timing and power rest on their
typical-only views, so every slack, power and drop figure that involves a
macro is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Transmit throughput (`bench_tx_gbps`) | at least 512 Gb/s | 512 | prove-21f0544, `test=workload` |
| Receive throughput (`bench_rx_gbps`) | at least 512 Gb/s | 512 | prove-21f0544, `test=workload` |
| Transmit latency, x32 / x16 | at most 5 cycles | 4 / 5 | prove-21f0544, `test=workload`, `test=degrade` |
| Receive latency, x32 / x16 | at most 5 cycles | 4 / 5 | prove-21f0544, `test=workload`, `test=degrade` |
| Bench runs passing | all 12 | 12 of 12 (`port_faults` added); one listed miss outside sign-off, `valid_errors +stored` | prove-21f0544 |
| Coverage, lines / branches | at least 90% / 90% | 99.81% / 99.12% | signoff-bench (the sign-off's source checks on 75ee84a's RTL) |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 27 / 19 in run signoff-bench; survivors 1, 4, 7 and 102 proved equal at their units' ports, 13 changes only words that the specification leaves free | prove-b6b3edf, equiv-5049058 |
| Placed WNS `clk_core` / `clk_rx` | -50 ps or better | +98.8 / +125.1 ps (estimate) | prove-e17eaa2 and prove-base, placement (taken by prove-ba30dfb and prove-21f0544) |
| Synthesized cells | about 35,000 (estimate) | 43,674 with 9,279 flops | prove-e17eaa2 and prove-base (taken by prove-ba30dfb and prove-21f0544) |
| Placed instances | about 50,000 (estimate) | 55,265 placed, 58,620 logic instances at the end, at `COMPARE_LANES` 17 | prove-21f0544 |
| `COMPARE_LANES` | 17 to 34 | 17 (54,720 instances at 34 on earlier RTL) | run record *Setting COMPARE_LANES* |
| Die area (`die_area_um2`) | at most 19,493 um2 | 19,492.6 um2, 196.182 x 99.360 um, the freeze outline | prove-21f0544 |
| Starting utilization | 52% | 52.1%, core 194.022 x 97.200 um, held to the freeze outline; 60.9% finished | prove-21f0544, `make check-layout` |
| Macro pins facing their read capture registers | at least 90% each | 15 of 15 macros, lowest 98.4% (lane buffer 6), 14 at 100% | ci-21f0544 (`make flow-check` on a placement equal by inputs to prove-21f0544's) |
| Scan chains | 16, 13 / 2 / 1 by domain | 16, longest 621 flops; every chain shifts in the final netlist | prove-21f0544, `make check-scan` |
| Four-state reset check (DR-3) | no unknown control output | passes on the final netlist | prove-21f0544, `make check-gate` |
| `clk_core` insertion / skew | 350 ps / 80 ps | 351.9 / 85.2 ps with routed parasitics (miss; 352.7 / 84.0 ps in release 1.5, 351.3 / 85.7 ps in release 1.4); 332.3 to 371.6 / 83.1 ps at the clock stage | prove-21f0544, `make check-clock` |
| Macro clocks early (DR-7) | inside the routed window, 10 to 194.4 ps | all 30 inside, 17.0 to 49.8 ps (in release 1.5 the write clock of `u_sideband.u_tx_queue.g_ram[1]` was 6.8 ps early); 8 inside the 20 to 30 ps aim | prove-21f0544, `make check-clock` |
| Trunk on M6 and M7 | at least 90% | passes, 98.2% | prove-21f0544, `make check-trunk` |
| Clock nets changed after the clock stage | none | 0 of 1,639 in global routing and in the ECO round | prove-21f0544 |
| Global route overflow | none | none (374 in run prove-75ee84a, on the larger die) | prove-21f0544 |
| Detailed route violations | none | 0 after detailed route and after the kept ECO round, by the router and by its checker run afresh; 0 in signoff's routing check | prove-21f0544 |
| SLVT share | at most 28% | 0% (LVT only) | prove-21f0544, `make check-layout` |
| Sign-off setup, SS / TT / FF | not negative | met in both modes at every corner, +77.5 ps at worst, at SS | prove-21f0544 |
| Sign-off hold, SS / TT / FF | not negative | met in both modes at every corner, +4.7 ps at worst, at FF | prove-21f0544 |
| Port register clock skew | at most 50 ps from the mean arrival | passes (`clocks`) | prove-21f0544 |
| Slew | at most 120 ps | passes: no pin over at any corner in either mode (in release 1.3, `scan_out[12]` and `scan_out[5]` up to 236.3 ps, and three loads of one gated clock root up to 122.2 ps at FF) | prove-21f0544 |
| Clock net slew | at most 60 ps | register clock pins pass (`clocks`); every input pin on a clock net at SS passes, 54.4 ps at worst (57.3 ps in release 1.5; 2 pins of one tap net up to 62.8 ps in release 1.4, `lphy:electrical:slew/func/SS` and `/shift/SS` with the constraints' clock-path limit applied) | prove-21f0544, `make check-clock` |
| Equivalence, final to synthesized netlist | proved | passes (failed on 6 registers in run prove-e17eaa2, a scan restitch fault since mended) | prove-21f0544 |
| Gate-level bench | every run passes on both netlists | 24 of 24 items pass | prove-21f0544 |
| LVS | clean | passes | prove-21f0544 |
| DRC | clean | no marker outside the classes that stock blocks break, on a 40-of-200-window sample | prove-21f0544 |
| Power | within the limits | passes, 156.8 mW (estimate) | prove-21f0544 |
| Static IR drop | 2.5% a rail | passes (estimate) | prove-21f0544 |
| Constraints and taps (`signoff --early`) | pass | sdc, constrained, exceptions, placement pass in both modes | ci-21f0544 |
| CI time | about 20 minutes | 17.3 minutes in run ci-21f0544, beside the ECO of run prove-21f0544; 15.7 minutes in run ci-53b049d; 23.0 minutes alone in run ci-46db3ce on the machine of release 1.2 | ci-21f0544, ci-53b049d, ci-46db3ce |

## RTL freeze

The RTL was frozen at commit 2100ba1. Three changes have come in since, each
for a failing test. Commit 09259fc holds the receive reset status until the last
reset stage releases too, which test `design.stopped_clock` of
`tests/resets/run.sh` showed (the status read released while the stages still
held the reset after a pulse with `clk_rx` stopped). Run signoff-55dd04c is the
first on that RTL. The outline that 52% starting utilization gives for it is a
die of 196.128 x 99.360 um (19,487.3 um2), inside the freeze outline of
196.182 x 99.360 um. A later RTL change needs a reason from a report, a review
or a failing test. The second change, commit 268cee3, came from the bench run
`rx_reset_at_entry`, which failed on the RTL of run signoff-55dd04c: a receive
reset during the lane buffer flush at the entry to Active started no retrain,
because `lphy_rx_crossing` raised `reset_seen` only while `ready` was 1. The
crossing now pulses `reset_seen` on every fall of the synchronized receive
reset (one register more), and the run is a sign-off run. Release 1.0 (run
signoff-5049058) is the first layout on that RTL, with the same outline.

The third change, commit 75ee84a, mends four faults at the ports, each shown
by a directed case that fails on the RTL before it (bench run `port_faults`,
unit tests of the transmit, receive and training units):

- With CLK_IDLE at 0 the forwarded clock stopped right after the last word of
  a burst, so the receiving die never wrote that word. `tx_clk_en` now stays
  1 in the cycle after every data word.
- An exit from Active without a stall (sideband restart, `lp_linkerror`) sent
  the beats in flight with the lane map of RESET. The transmit path now holds
  the map, and data mode for the second word of an x16 beat, while taken beats
  are placed.
- A partner PM request that reached training in the cycle in which the stall
  ended was taken but never answered. Training now decides from the request
  taken in that cycle.
- A valid-pattern error on a data word shifted every later flit by one entry.
  While flits are delivered, the first word that is not written now closes
  the lane buffer until its next flush, and a valid-pattern error starts a
  retrain, as an overflow does.

The mended RTL has 43,674 cells, 137 more than before, so the floorplan now
holds the freeze outline (196.182 x 99.360 um) rather than sizing for
exactly 52%, and the starting utilization is 52.1%.

## What is closed and what is open

Closed:

- The specification (`doc/interface.rst` with its training, sideband and
  register sections), the plan with its derivations (`doc/plan.rst`), the
  review table (`doc/design_review.rst`, DR-1 to DR-20) and integration notes.
- The Murphi model of the sideband message protocol between two dies, with
  training, L1, L2, retrain, the three queue rings, credits, register reads
  from both adapters and a one-domain reset (`make model`, 4 minutes 52
  seconds on two threads on a loaded machine). The single-ring queue of the
  earlier design deadlocks in it (DR-13).
- The reference model of the data path and its committed vectors, checked in
  CI.
- Full-size RTL of every unit, with unit tests under `tests/` (transmit,
  receive, sideband, training and the reset-edge test).
- The top-level bench: eleven runs with directed cases for DR-1 to DR-18, the
  pl_cfg order of an adapter message and a completion ready together, an
  SBINIT handshake answered with SBINIT_RSP alone, receive resets at the
  entry to Active, coverage and mutants, all in CI. It passes on the synthesized and the final netlist with random start
  values. Mutants 1, 4, 7 and 102 are proved equal to the original RTL at the
  ports of their units (`make mutant-proofs`). Mutant 13 survives because it
  changes only which words a receive reset in a lane check or compare phase
  loses. The specification leaves them free, since a lane ID check gets the
  same result whichever words it reads and the counts of such a compare phase
  depend on where the reset falls, not on the lost words (interface
  specification, *Receive reset during a check*; verification notes,
  *Mutants that no run can catch*).
- Constraints for `func` and `shift`, and the flow from synthesis to GDS:
  scan stitching, the designed clock trees with the trunk on M6 and M7
  through both routers and the ECO, global and detailed routing, a scripted
  ECO in rounds of their own sessions, fill and the GDS stream.
- The power grid: straps up to M8 over each macro and a dense M8 mesh, with
  the bump map of the current outline. The static drop is 1.71% and 1.83%
  with the sources at the bumps (estimate, run signoff-5049058).
- The views for chip integration in one folder (`make views`), read back by
  `make views-check`. The timing models carry the derates.
- The macro clock window, derived from the routed paths (plan, *Window from
  the routed paths*); every macro clock pin lies inside it, 17.0 to 49.8 ps
  early in run prove-21f0544. The clock stage hangs the macro clocks on its
  placement estimate, then reads their offsets on a global route of the
  finished trees and takes a delay buffer out of each pin under 30 ps early
  there. In release 1.5 the write clock of `u_sideband.u_tx_queue.g_ram[1]`
  was 6.8 ps early routed after 20.7 ps on the estimate; the routed offsets
  read from 23.0 ps less to 7.8 ps more early than on the estimate, and from
  10.9 ps less to 7.8 ps more than on that global route (runs prove-ba30dfb
  and prove-c51d085, run record *Release 1.6*).
- In run prove-21f0544 every `signoff` item passes (`SIGNOFF PASS`, 28
  checks): setup and hold in both modes at every corner, slew and
  capacitance, port skew, clock pin slew, routing (no marker, short or open),
  equivalence, power, IR drop, crossings, structure, LVS, the bench,
  coverage, mutants, the gate-level bench and the lock, and the DRC sample
  has no marker that stock blocks do not share. The scan and four-state
  simulations of the final netlist pass, and `runs/signoff.csv` holds the
  run's figures.
- A buffer stands beside each scan output port, so that the long wire from a
  chain's last flop ends at a cell input that the repairs split, and the clock
  stage splits each clock net below the taps that a global route of the built
  tree reads over 50 ps. In run prove-8a222b6 no pin is over the slew limit,
  and the routed clock nets read at most 62.8 ps at SS, against 236.3 ps on
  two scan ports and 114.3 ps on a gate's root net in release 1.3 (run record
  *Release 1.4*).
- Each `clk_core` tap net is shared between its tap and a clone of the tap on
  the same H-tree net, each driving the half of the loads on its side. No
  input pin on a clock net is over the 60 ps clock-path limit of the
  constraints at SS in run prove-21f0544 (54.4 ps at worst), against two pins
  of one tap net over it, up to 62.8 ps, in release 1.4, the items
  `lphy:electrical:slew/func/SS` and `lphy:electrical:slew/shift/SS` with
  that limit applied (run records *Release 1.5* and *Release 1.6*).
- The flow's last timing reads what sign-off reads. Every stage after the
  tree loads its wires before it reads the constraints, whose port budgets
  pick their reference register as they are read, and the finish stage times
  each mode and corner in an OpenROAD session of its own. In run
  prove-b6b3edf it read +8.7 ps of setup and +4.6 ps of hold, and sign-off
  +8.742 and +4.573 ps; release 1.1's hold miss on `lp_stallack` (-0.1 ps,
  which the flow read +4.8) is gone (run record *Port budgets and their
  reference register*).
- Cells that share their name with their net are renamed before the detailed
  route is written, and the SPEF reader stops the flow on any warning. Such a
  node had taken the parasitics off 21 macro clock nets in every session after
  routing.
- The flow repeats: each stage run twice or three times on one database
  wrote the same database, and the synthesis and placement of run
  prove-b6b3edf equal those of release 1.1 on another machine byte for
  byte (run record *Repeatable flow and wire estimates*). The scan restitch
  repeats byte for byte too (run scan-leaf), and so does the ECO: run
  eco-repeat, from the detailed route of run prove-b6b3edf, wrote the same
  `14_eco.odb` (run record *Release 1.2*).
- The clock tree is built and changed only at the clock stage. A guard
  fails global routing or an ECO round that changes a clock net or a clock
  tree cell, and none did in run prove-b6b3edf (0 of 1,448 clock nets).
- Each clock gate hangs on the tap that holds its registers' centroid, the
  plan's insertion and skew tables are derived again from the measured tree,
  and the change has review rows DR-19 and DR-20.
- A clock gate whose tree root would reach more than 35 um moves toward its
  leaf buffers, and the buffers of the nets where the macro clocks hang are
  sized up for slew. The worst gated root net after detailed routing fell
  from 152.5 ps (run int-0f6cd71) to 73.9 ps (run gates-base), and no clock
  net is over the slew limit in run prove-b6b3edf (run record *Clock gate
  roots within reach*).
- The scan chains are restitched down the clock tree in the clock stage, so
  that scan neighbours share their leaf tree. Hold buffers at the clock stage
  are 3,573, 13 of them on scan shift paths, against 5,891 and 2,352 in
  release 1.1 (run prove-b6b3edf, run record *Scan chains by leaf cluster*).
- The `clk_sb` root buffer stands beside its pin, and the port net's slew at
  SS fell from 107.1 to 20.3 ps at the clock stage and 19.2 ps routed (run
  sbroot-base).
- Global routing repeats its design repair on the rerouted wires and
  legalizes only the cells that a repair added or resized. Slew pins after
  detailed routing are 15 / 0 / 0 at SS / TT / FF in run prove-b6b3edf,
  against 339 / 150 / 99 in release 1.1, and the ECO needs one round of 44
  minutes, against four rounds and 2 hours 17 minutes (run record *Slew
  after detailed routing*).
- The ECO patches the trunk's wide wires before it routes, checks each routed
  database with the router's checker run afresh, and keeps no database with a
  marker; sign-off's routing check finds none in run prove-b6b3edf, against
  10 in release 1.1 (run record *ECO routing markers beside the clock
  trunk*). Of two rounds that tie on failing pins and failing slack, it
  keeps the one with more margin.
- The wire capacitance of M2 to M7 is fitted to the extraction (`make
  rc-compare`), so that setup moved by +3.5 ps from global to detailed
  routing in run signoff-e49c99d, against -28.8 ps in release 1.0.
- The ECO checks every routed database at SS, TT and FF on its own
  extraction, and the clock stage counts its hold buffers by class.
- Placement may size the scan flops: it took 62 of the 372 ring-head
  registers from `SDFHx1` to `SDFHx2` in run prove-b6b3edf, and no later
  stage changed them.

Open (each stands in `signoff/pending`, `tests/flow/misses` or
`tests/bench/misses` with its figure):

- The `clk_core` tree misses its insertion and skew limits, 351.9 and 85.2
  ps routed in run prove-21f0544 (`make check-clock`), and the best figures
  that have stood, 351.3 ps of insertion (release 1.4) and 84.0 ps of skew
  (release 1.5); 332.3 to 371.6 ps with 83.1 ps of skew at the clock stage.
  The latest registers, `u_rx.physical[355]` below a gate that the balance
  delayed by one buffer on the placement estimate and the `rx_head`
  registers of the sideband receive queue below a split gate root, read
  351.9 and 351.8 ps. The `BUFx12f` root and centre took 3.2 ps off the
  inputs of the H-tree buffers, of which 0.8 ps reached the latest register,
  and the credit of the shared trunk fell from 19.0 to 18.1 ps, so the skew
  grew by 1.2 ps. The trunk and H-tree take 30 to 45 ps over their budget,
  the gates spread about 48 ps before balancing, each tap clone loads the
  H-tree net above it, and macro delay chains on the tap nets add about 5.5
  ps (DR-20; run records *Level below the clock taps*, *Release 1.5* and
  *Release 1.6*). `make signoff` fails on this check.
- A valid-pattern error on the first word of a flit starts a retrain that
  leaves Active before the flit stored just ahead of it is read, so that flit
  is lost with the retrain. The interface specification allows it, and the
  bench run `valid_errors +stored` stands as a listed miss.
- The ECO may not size scan flops. Three trials that let it size them (runs
  eco-patch, eco-inplace and eco-sized) left more slew pins than before, so
  that change is not in the flow. No register net misses slew in run
  prove-b6b3edf, but why placement's estimate read the nets of
  `rx_head[173]` and `rx_entry[7]` short in earlier runs was not found.
- A change of `test_mode` at a `clk_core` edge can pulse the receive reset
  through the reset multiplexer for an instant, as the synthesized netlist
  showed in zero-delay simulation. `test_mode` is a static mode pin; the
  bench changes it away from the edge.
- The design is 11% above the 50,000-instance estimate at the lowest
  `COMPARE_LANES` (17, 55,265 placed in run prove-21f0544); no function is
  added or cut to meet the estimate.
- The scan and test pins are on the west edge, which faces the next copy of
  the block; the copies must leave a channel of 1.674 um between them for
  these pins (integration notes, *Reaching the west pins*).
- Only LVT cells are used; the SLVT share is 0%.
- The DRC deck runs on 40 of the die's 200 windows in every sign-off run.
- CI took 17.3 minutes in run ci-21f0544, beside the ECO of run
  prove-21f0544, 15.7 minutes in run ci-53b049d, and 23.0 minutes alone in
  run ci-46db3ce on the machine of release 1.2, against about 20 minutes
  asked. The bench's sign-off checks (15.9 minutes) and placement (13.8
  minutes), which run side by side, are the longest steps in run ci-21f0544;
  placement took 12.9 to 19 minutes in earlier runs.


## Releases

| Release | Commit | Runs | Verdict |
|---|---|---|---|
| 1.0 | 5049058 | signoff-5049058 (`make signoff SIGNOFF_ARGS=--record`, views included, in a fresh clone with an empty build folder), release-5049058 (`signoff run signoff/lphy.toml --release` on that build) | `SIGNOFF FAIL`: not signed off |
| 1.1 | aeebfb1 | signoff-e49c99d (`make signoff SIGNOFF_ARGS=--record`, views included, in a fresh clone of e49c99d with an empty build folder), release-aeebfb1 (`signoff run signoff/lphy.toml --release` on that build with aeebfb1, which holds its record, checked out) | `SIGNOFF FAIL` (routing, slack, electrical; `record` passes): not signed off |
| 1.2 | 8e37c93 | prove-b6b3edf (`make signoff SIGNOFF_ARGS=--record`, views included, in a fresh clone of b6b3edf with an empty build folder and the lock beside it), release-8e37c93 (`signoff run signoff/lphy.toml --release` on that build with 8e37c93, which holds its record, checked out) | `SIGNOFF PASS` (29 passed; `lock` and `record` pass); `make check-clock` fails: not signed off |
| 1.3 | cc6cfbf | prove-cc6cfbf (`make final` in a fresh clone of cc6cfbf, stages 1 to 10 from prove-e17eaa2, then `signoff run signoff/lphy.toml -j 8 --record`, `make -k layout-checks` and `make views-check` in that clone) | `SIGNOFF FAIL` on `electrical` alone, under its pending row; `make check-clock` fails: not signed off |
| 1.4 | 68a70ca | prove-8a222b6 (`make final` in a fresh clone of 8a222b6, stages 1 to 10 from prove-cc6cfbf, then `make views`, `signoff run signoff/lphy.toml -j 8 --record` with e06dac6's pending list, `make -k layout-checks` and `make views-check` in that clone), release-68a70ca (`signoff run signoff/lphy.toml -j 8 --release` on that build with 68a70ca, which holds its record, checked out) | `SIGNOFF PASS` (29 passed; `lock` and `record` pass); `make check-clock` fails: not signed off |
| 1.5 | 53b049d | prove-ba30dfb (`make final` in a fresh clone of ba30dfb, stages 1 to 10 from prove-base, then `make views`, `signoff run signoff/lphy.toml -j 8 --record` with the lock beside it, `make -k layout-checks` and `make views-check` in that clone), release-53b049d (`signoff run signoff/lphy.toml -j 8 --release` on that build with 53b049d, which holds its record, checked out) | `SIGNOFF PASS` (29 passed; `lock` and `record` pass); `make check-clock` fails: not signed off |
| 1.6 | 87c9397 | prove-21f0544 (`make final` in a fresh clone of 21f0544, stages 1 to 10 from prove-ba30dfb, then `make views`, `signoff run signoff/lphy.toml -j 8 --record` with the lock beside it, `make -k layout-checks` and `make views-check` in that clone), release-87c9397 (`signoff run signoff/lphy.toml -j 8 --release` on that build with 87c9397, which holds its record, checked out) | `SIGNOFF PASS` (29 passed; `lock` and `record` pass); `make check-clock` fails: not signed off |

Release 1.6 is the latest release, with the RTL of commit 75ee84a (run
record *Release 1.6*): `signoff` passes, but `make check-clock` fails on the
`clk_core` insertion delay and skew: not signed off. Its clock stage reads
the macro clock offsets on a global route of the finished trees, so that
every macro clock lies inside its window again, and its `clk_core` root and
centre buffers are `BUFx12f`. Release 1.5, on the same RTL, passed
`signoff`, but `make check-clock` failed: not signed off; one macro clock was
early by less than its window allows. Release 1.4, on the same RTL, passed
`signoff`, but `make check-clock` failed: not signed off. Release 1.3, on the
same RTL, was not signed off. Release 1.2,
with the RTL of releases 1.0 and 1.1, passed `signoff`, but `make
check-clock` failed: not signed off. The run record *Release 1.2* compares
each class with release 1.1:

| Item | Figure in release 1.2 | Figure in release 1.1 | Check |
|---|---|---|---|
| Hold | +4.6 ps at FF | -0.1 ps at FF on one input path (`lp_stallack`) | `slack` |
| Setup | +8.7 ps at SS | +37.9 ps at SS | `slack` |
| Slew | no pin over, worst 119.6 ps at SS | 6 pins at SS up to 178.6 ps | `electrical` |
| Routing | no marker | 10 spacing markers beside the trunk nets | `routing` |
| `clk_core` insertion / skew | 352.9 / 94.8 ps (miss) | 379.8 / 111.3 ps | `make check-clock` |

The views of 1.2 are those of `make views` in run prove-b6b3edf; their
timing models rest on the macros' typical-only views, so their macro arcs
are estimates.

Mutant 13 was listed open in 1.0. It has since been settled as a survivor,
with the RTL unchanged, because the specification now leaves free the words
that it changes (see *What is closed and what is open*).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | Everything CI runs (the test command of `.ci/run`): model self-test and vector check, the four-state reset check, `signoff run signoff/lphy.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, the floorplan, scan and bump-map checks with their bad inputs, and the scan shift and four-state simulations of the placed netlist. `.ci/run` runs the steps two at a time on at most eight threads (`CI_LANES=1` for one at a time); it took 17.9, 23.7, 19.5, 18.0, 19.9, 21.4, 20.3, 18.0 and 15.3 minutes in runs ci-4f99bc5, ci-4f99bc5-2, ci-55dd04c, ci-90ff3b4, ci-5049058, ci-376cd8e, ci-e49c99d, ci-cb86dc1 and ci-d0b8b5d on a shared machine, and 27.3 and 23.0 minutes in runs ci-b6b3edf (beside a flow run) and ci-46db3ce on its replacement |
| `make sim RUNS="+test=workload"` | Builds the top-level bench with Verilator and runs the named entries, or with none named the sign-off runs and the listed misses of `tests/bench/misses` |
| `make units` | Unit tests of the transmit path, receive path, sideband, training and reset edges |
| `make bench-quality` | `signoff` coverage and mutants of the bench alone |
| `make mutant-proofs` | Equivalence proofs of the mutants that survive the bench, and the cases that must end in a counterexample (`tests/mutants/equiv.sh`). Takes about 25 minutes |
| `make model` | The Murphi model of the sideband message protocol (outside CI; needs the Debian package `rumur`) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | Flow stages; each stage reruns only when the content of its inputs changes |
| `make picture`, `make picture-route` | The placed and finished layout pictures, from the placement and finish stages |
| `make scan-sim`, `make gate-xprop` | Scan shift through all 16 chains and the four-state reset check, on the placed netlist |
| `make bumps` | Writes the bump feed points for IR drop from the power grid into `signoff/lphy.bumps.toml` |
| `make views`, `make views-check` | The views for chip integration in `build/views/`, and their read-back check, the comparison of the models' early and late arcs with the block's own timing, and their bad cases |
| `make layout-checks` | The own checks on the finished layout: `check-clock` (insertion, skew, slew on clock nets, macro clocks), `check-trunk` (trunk layers), `check-layout` (SLVT share, utilization, layer use), `check-scan` and `check-gate` (scan shift and four-state simulations of the final netlist) |
| `make signoff` | Rebuilds the layout to GDS and the views, runs every own layout check (with `-k`, so all of them run), then every `signoff` check; fails if any of them fails. `make signoff SIGNOFF_ARGS=--record` also writes the run's figures to `runs/signoff.csv` |

The project needs these tools on the path: `signoff` (the sign-off command of
the machine, which judges every check of the project), Yosys, OpenROAD,
OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`, for the
GDS), ImageMagick's `convert` (for the pictures), Python 3 and, for `make model`, rumur. The ASAP7 platform
is read from `$FLOW_HOME/platforms/asap7`. `build/` holds every output and
starts empty.

## Views for chip integration

`make views` copies or writes the views for chip integration into
`build/views/` once the layout is streamed, and `make signoff` builds them
too. `make views-check` reads each view back and runs its bad cases. The
timing models carry the derates of the func constraints and rest on the
macros' typical-only views, so their macro arcs are estimates.

| View | File |
|---|---|
| Layout, with the two register-file macros as black boxes | `lphy.gds` |
| Netlist with the RTL's bus ports, without fill, decap and taps | `lphy.v` |
| Abstract | `lphy.lef` |
| Parasitics at SS and FF, from the kit's one set of extraction rules | `lphy_slow.spef`, `lphy_fast.spef` |
| Constraints of each mode as `signoff` reads them, with every name resolved | `lphy_func.sdc`, `lphy_shift.sdc` |
| Timing model at SS and FF, late for setup and early for hold (`read_liberty -max` and `-min`), each corner in sessions of its own | `lphy_slow.lib`, `lphy_fast.lib`, `lphy_slow_early.lib`, `lphy_fast_early.lib` |

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | The plan: function, clocks, floorplan, clocking, power, scan, constraints and the derivation of sizes and margins |
| `doc/interface.rst` | The interface specification: ports, RDI, data path, training, sideband, registers, resets |
| `doc/design_review.rst` | The review findings DR-1 to DR-18 with their fixes and covering runs |
| `doc/verification.rst` | The reference model and its vectors, the top-level bench and the protocol model |
| `doc/integration.rst` | Integration notes for the chip: outline, pins, clocks, resets, power and bumps, the west pins, views |
| `runs/` | The table of flow runs and the record of each run that decided something |
