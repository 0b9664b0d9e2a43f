# Hornero-LPHY

Hornero-LPHY is the logical PHY of one x32 Advanced-package UCIe module, built
for automotive grade on ASAP7 at 1.0 GHz. It moves 256-byte flits between the
die-to-die adapter on the north edge (RDI, 512 bits a cycle) and the
electrical PHY on the south edge (34 physical lanes each way, 16 bits a lane a
cycle), runs the sideband, trains the link and holds the PHY's registers. The
block is one flat level, `lphy` (top module `lphy_top`), with about 54,000
placed instances and 15 register-file macros.

![Finished layout of run prove-b6b3edf](runs/lphy_route.png)

## Status

The design is routed to GDS and has had eight full sign-off runs; it is not
signed off. Release 1.1 is commit aeebfb1 (see *Releases*). The two latest
full runs are `make signoff SIGNOFF_ARGS=--record` in fresh clones with empty
build folders: run prove-6d1fab6 (run record *Run prove-6d1fab6*), whose
`runs/signoff.csv` is committed, and run int-0f6cd71, which adds the scan
chains restitched by leaf cluster and the SPEF name fix
(run record *Run int-0f6cd71 and trial-9152018*). Both end `SIGNOFF FAIL`, but every path
meets setup and hold at every corner in both: `slack` fails only on its
pending row, which the runs showed to be stale and which is now removed.
Run prove-6d1fab6 leaves 3 spacing markers beside the trunk and 3 slew pins
on one register's net; run int-0f6cd71 leaves 8 slew pins on one `clk_core`
clock net. The own clock check fails on the `clk_core` tree (353.9 and 96.1
ps routed). Commits after 0f6cd71 add the global-route repair in locked
passes (run gr-lock), the `clk_sb` root at its pin (run sbroot-base) and the
ECO's trunk patches and fresh routing check (run eco-final). Each was run
through detailed routing or one ECO round on its own, and they have not yet
run together through sign-off. The flow rebuilds the same layout from the
same inputs, stage by stage (run record *Repeatable flow and wire estimates*). Bench figures
come from run prove-6d1fab6 and from CI. All runs are in the table *Runs*.
Timing is at SS, TT and FF with the derates for OCV and aging and the
uncertainties. The macros' timing and power rest on their typical-only
views, so every slack, power and drop figure that involves a macro is an
estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Transmit throughput (`bench_tx_gbps`) | at least 512 Gb/s | 512 | prove-6d1fab6, `test=workload` |
| Receive throughput (`bench_rx_gbps`) | at least 512 Gb/s | 512 | prove-6d1fab6, `test=workload` |
| Transmit latency, x32 / x16 | at most 5 cycles | 4 / 5 | prove-6d1fab6, `test=workload`, `test=degrade` |
| Receive latency, x32 / x16 | at most 5 cycles | 4 / 5 | prove-6d1fab6, `test=workload`, `test=degrade` |
| Bench runs passing | all 11 | 11 of 11 | prove-6d1fab6 |
| Coverage, lines / branches | at least 90% / 90% | 99.81% / 99.11% | prove-6d1fab6 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 26 / 19; survivors 1, 4, 7 and 102 proved equal at their units' ports, 13 changes only words that the specification leaves free | prove-6d1fab6, equiv-5049058 |
| Placed WNS `clk_core` / `clk_rx` | -50 ps or better | +65.8 / +87.2 ps (estimate) | prove-6d1fab6, placement |
| Synthesized cells | about 35,000 (estimate) | 43,537 with 9,259 flops | signoff-e49c99d |
| Placed instances | about 50,000 (estimate) | 55,011 placed, 60,483 logic instances at the end, at `COMPARE_LANES` 17 | prove-6d1fab6 |
| `COMPARE_LANES` | 17 to 34 | 17 (54,720 instances at 34 on earlier RTL) | run record *Setting COMPARE_LANES* |
| Die area (`die_area_um2`) | at most 19,493 um2 | 19,487.3 um2, 196.128 x 99.360 um | signoff-e49c99d |
| Starting utilization | 52% | 52.0%, core 193.968 x 97.200 um; 61.4% finished | prove-6d1fab6, `make check-layout` |
| Macro pins facing their read capture registers | at least 90% each | 15 of 15 macros, lowest 98.4% (lane buffer 5), 14 at 100% | ci-e49c99d (`make flow-check` on a placement equal to signoff-e49c99d's) |
| Scan chains | 16, 13 / 2 / 1 by domain | 16, longest 620 flops; every chain shifts in the final netlist | prove-6d1fab6, `make check-scan` |
| Four-state reset check (DR-3) | no unknown control output | passes on the final netlist | prove-6d1fab6, `make check-gate` |
| `clk_core` insertion / skew | 350 ps / 80 ps | 353.9 / 96.1 ps with routed parasitics (miss); 360.4 / 81.4 ps at the clock stage; 357.7 / 97.0 ps routed in int-0f6cd71 | prove-6d1fab6, `make check-clock` |
| Macro clocks early (DR-7) | inside the routed window, 10 to 194.4 ps | all 30 inside, 17 inside the 20 to 30 ps aim | prove-6d1fab6, `make check-clock` |
| Trunk on M6 and M7 | at least 90% | 97.4% of 737.6 um | prove-6d1fab6, `make check-trunk` |
| Clock nets changed after the clock stage | none | 0 of 1,440 in global routing and in each ECO round | prove-6d1fab6 |
| Global route overflow | none | none | prove-6d1fab6 |
| Detailed route violations | none | 0 after detailed route and after the kept ECO round by the router; 3 spacing markers beside the trunk in signoff's routing check (open); none in the routing check of run eco-final's ECO round | prove-6d1fab6, eco-final |
| SLVT share | at most 28% | 0% (LVT only) | prove-6d1fab6, `make check-layout` |
| Sign-off setup, SS / TT / FF | not negative | met in both modes at every corner, +19.5 ps at worst; +16.2 ps in int-0f6cd71 | prove-6d1fab6 |
| Sign-off hold, SS / TT / FF | not negative | met in both modes at every corner, +0.8 ps at FF on a macro write input; +4.8 ps at FF in int-0f6cd71 | prove-6d1fab6 |
| Port register clock skew | at most 50 ps from the mean arrival | 21.1 ps at worst | prove-6d1fab6 |
| Slew | at most 120 ps | 3 pins over at SS, up to 147.2 ps, on one register's net (miss); none at TT and FF. In int-0f6cd71, 8 pins on one `clk_rx` clock net at every corner, up to 164.1 ps (miss), and no data pin | prove-6d1fab6, int-0f6cd71 |
| Clock pin slew | at most 60 ps | 52.1 ps at worst, at TT | prove-6d1fab6 |
| Equivalence, final to synthesized netlist | proved | passes | prove-6d1fab6 |
| Gate-level bench | every run passes on both netlists | 22 of 22 items pass | prove-6d1fab6 |
| LVS | clean | passes | prove-6d1fab6 |
| DRC | clean | no marker outside the classes that stock blocks break, on a 40-of-200-window sample | prove-6d1fab6 |
| Power | within the limits | passes, 156.5 mW, 111.8 mW of it in the macros (estimate) | prove-6d1fab6 |
| Static IR drop | 2.5% a rail | 1.71% on VDD, 1.82% on VSS (estimate) | prove-6d1fab6 |
| Constraints and taps (`signoff --early`) | pass | sdc, constrained, exceptions, placement pass in both modes | ci-e49c99d |
| CI time | about 20 minutes | 18.0 minutes, two steps at a time on at most eight threads, beside a sign-off run and a trial route | ci-cb86dc1 |

## RTL freeze

The RTL was frozen at commit 2100ba1. Two changes have come in since, each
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
  the routed paths*); every macro clock pin lies inside it.
- In run prove-6d1fab6, setup and hold in both modes at every corner, port
  skew, clock pin slew, capacitance, equivalence, power, IR drop, crossings,
  structure, LVS, the gate-level bench and the scan and four-state
  simulations of the final netlist pass, the DRC sample has no marker that
  stock blocks do not share, and `runs/signoff.csv` holds its figures.
- The flow's last timing reads what sign-off reads. Every stage after the
  tree loads its wires before it reads the constraints, whose port budgets
  pick their reference register as they are read, and the finish stage times
  each mode and corner in an OpenROAD session of its own. In run
  prove-6d1fab6 it read +19.5 ps of setup and +0.8 ps of hold, and sign-off
  +19.456 and +0.838 ps (run record *Port budgets and their reference register*).
- Cells that share their name with their net are renamed before the detailed
  route is written, and the SPEF reader stops the flow on any warning. Such a
  node had taken the parasitics off 21 macro clock nets in every session after
  routing. In run int-0f6cd71 the ECO's last check and the finish stage agree
  to 0.3 ps.
- The flow repeats: each stage run twice or three times on one database
  wrote the same database, and the synthesis and placement of run
  signoff-e49c99d equal those of the same flow on another machine byte for
  byte (run record *Repeatable flow and wire estimates*). The scan restitch repeats byte for
  byte too (run scan-leaf). Whether the ECO stage repeats has not been
  measured.
- The clock tree is built and changed only at the clock stage. A guard
  fails global routing or an ECO round that changes a clock net or a clock
  tree cell, and none did in runs prove-6d1fab6 and int-0f6cd71.
- Each clock gate hangs on the tap that holds its registers' centroid, the
  plan's insertion and skew tables are derived again from the measured tree,
  and the change has review rows DR-19 and DR-20.
- The scan chains are restitched down the clock tree in the clock stage, so
  that scan neighbours share their leaf tree. Hold buffers at the clock stage
  fell from 5,391 to 3,472, and those on scan shift paths from 1,905 to 8
  (runs scan-leaf and int-0f6cd71, run record *Scan chains by leaf cluster*).
- The `clk_sb` root buffer stands beside its pin, and the port net's slew at
  SS fell from 107.1 to 20.3 ps at the clock stage and 19.2 ps routed (run
  sbroot-base).
- Global routing repeats its design repair on the rerouted wires and
  legalizes only the cells that a repair added or resized. Slew pins after
  detailed routing fell from 239 / 118 / 66 to 14 / 0 / 0 at SS / TT / FF
  (run gr-lock, run record *Slew after detailed routing*).
- The ECO patches the trunk's wide wires before it routes, checks each routed
  database with the router's checker run afresh, and keeps no database with a
  marker. The ECO round of run eco-final passes sign-off's routing check
  (run record *ECO routing markers beside the clock trunk*).
- The wire capacitance of M2 to M7 is fitted to the extraction (`make
  rc-compare`), so that setup moved by +3.5 ps from global to detailed
  routing in run signoff-e49c99d, against -28.8 ps in release 1.0.
- The ECO checks every routed database at SS, TT and FF on its own
  extraction, and the clock stage counts its hold buffers by class.
- Placement may size the scan flops, and the ring-head registers' slew at TT
  and FF is met.
- CI runs in about 20 minutes (18.0 minutes in run ci-cb86dc1 beside a
  sign-off run and a trial route).

Open (each stands in `signoff/pending`, `tests/flow/misses` or
`tests/bench/misses` with its figure):

- The changes after commit 0f6cd71 (global-route repair in passes, `clk_sb`
  root, ECO trunk patches) have not run together through sign-off, and
  release 1.2 waits for that run.
- Slew at SS on 3 pins in run prove-6d1fab6, up to 147.2 ps, on the net of
  the sideband register `rx_entry[7]` (`SDFHx1`, about 30 um to its loads).
  The ECO may not size scan flops. Three trials that let it size them (runs
  eco-patch, eco-inplace and eco-sized) left more slew pins than before, so
  that change is not in the flow, and why placement reads such nets short is
  not found. Run int-0f6cd71 has no data pin over the limit.
- Slew on one `clk_core` clock net in run int-0f6cd71: the root buffer of the
  gated tree of `u_rx.u_buffer.g_capture[3]` stands 55 um from its eight
  leaf buffers, and their inputs read 143.6 to 164.1 ps at every corner
  (19.1 fF of routed wire, against 14.4 fF in run prove-6d1fab6, where the
  like net of `g_capture[4]` read 118.5 ps at FF). The ECO may not change a
  clock net, so the clock stage must place such a root beside its loads.
- Signoff's routing check found 3 spacing markers beside the trunk in run
  prove-6d1fab6 (10 in release 1.1). Their cause, the router reading the
  kept trunk wires at the default width, is fixed in the flow after 0f6cd71.
- The `clk_core` tree misses its insertion and skew limits, 353.9 and 96.1 ps
  routed in run prove-6d1fab6 (357.7 and 97.0 ps in run int-0f6cd71), and
  360.4 and 81.4 ps at the clock stage. The fourth attempt, a level of one
  depth below the taps (run leaf-sbroot), read 354.5 and 78.2 ps at the
  clock stage but 357.2 and 98.7 ps routed, so it is not kept and the work on
  the tree ends there (run record *Level below the clock taps*). The trunk and H-tree take 30
  to 45 ps over their budget, the gates spread about 48 ps before balancing,
  routing adds 8 to 21 ps of nominal skew, and macro delay chains on the tap
  nets add 5.5 ps (DR-20).
- Global routing's repair in passes costs setup: after detailed routing it
  read +2.0 ps against +7.0 on the tree of run prove-6d1fab6 (run gr-lock),
  and -9.4 ps against +22.9 on the tree of run int-0f6cd71 (run
  trial-9152018), on the reset paths from `u_core_reset.stage_sync[1]` to
  `u_tx.beat`, whose capture clock is 87 ps earlier than the launch clock.
  The first ECO round of that trial brought setup to +1.0 ps and hold to
  +4.7 ps, with no slew pin left but those of the `clk_core` clock net. Its
  second round read +18.4 ps with the same pins and was dropped, because the
  ECO's keep rule does not prefer the better setup when the counts of
  failing pins tie.
- A change of `test_mode` at a `clk_core` edge can pulse the receive reset
  through the reset multiplexer for an instant, as the synthesized netlist
  showed in zero-delay simulation. `test_mode` is a static mode pin; the
  bench changes it away from the edge.
- The design is 10% above the 50,000-instance estimate at the lowest
  `COMPARE_LANES` (17, 55,011 placed in run signoff-e49c99d); no function is
  added or cut to meet the estimate.
- The scan and test pins are on the west edge, which faces the next copy of
  the block; the copies must leave a channel of 1.728 um between them for
  these pins (integration notes, *Reaching the west pins*).
- Only LVT cells are used; the SLVT share is 0%.

## Releases

| Release | Commit | Runs | Verdict |
|---|---|---|---|
| 1.0 | 5049058 | signoff-5049058 (`make signoff SIGNOFF_ARGS=--record`, views included, in a fresh clone with an empty build folder), release-5049058 (`signoff run signoff/lphy.toml --release` on that build) | `SIGNOFF FAIL`: not signed off |
| 1.1 | aeebfb1 | signoff-e49c99d (`make signoff SIGNOFF_ARGS=--record`, views included, in a fresh clone of e49c99d with an empty build folder), release-aeebfb1 (`signoff run signoff/lphy.toml --release` on that build with aeebfb1, which holds its record, checked out) | `SIGNOFF FAIL` (routing, slack, electrical; `record` passes): not signed off |

Release 1.1 is the latest release, with the RTL of release 1.0. The flow has
changed since (see *Status*), and release 1.2 waits for one sign-off run of
all those changes. Release 1.1 left these items open (the run record *Release 1.1* compares each class
with release 1.0):

| Item | Figure in release 1.1 | Figure in release 1.0 | Check |
|---|---|---|---|
| Hold | -0.1 ps at FF on one input path (`lp_stallack`) | -6.3 ps at FF on one scan path | `slack` |
| Slew | 6 pins at SS up to 178.6 ps, none at TT and FF | 25 pins at SS up to 173.8 ps, 9 at TT and FF | `electrical` |
| Routing | 10 spacing markers beside the trunk nets | 24 | `routing` |
| `clk_core` insertion / skew | 379.8 / 111.3 ps | 424.4 / 156.0 ps | `make check-clock` |
Clock pin slew, open in 1.0, passes (41.3 ps at worst). Every other sign-off
check passes. The views of 1.1 are those of `make views` in run
signoff-e49c99d; their timing models rest on the macros' typical-only views,
so their macro arcs are estimates.

Mutant 13 was listed open in 1.0. It has since been settled as a survivor,
with the RTL unchanged, because the specification now leaves free the words
that it changes (see *What is closed and what is open*).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | Everything CI runs (the test command of `.ci/run`): model self-test and vector check, the four-state reset check, `signoff run signoff/lphy.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, the floorplan, scan and bump-map checks with their bad inputs, and the scan shift and four-state simulations of the placed netlist. `.ci/run` runs the steps two at a time on at most eight threads (`CI_LANES=1` for one at a time); it took 17.9, 23.7, 19.5, 18.0, 19.9, 21.4, 20.3 and 18.0 minutes in runs ci-4f99bc5, ci-4f99bc5-2, ci-55dd04c, ci-90ff3b4, ci-5049058, ci-376cd8e, ci-e49c99d and ci-cb86dc1 on a shared machine |
| `make sim RUNS="+test=workload"` | Builds the top-level bench with Verilator and runs the named entries, or with none named the sign-off runs and the listed misses of `tests/bench/misses` |
| `make units` | Unit tests of the transmit path, receive path, sideband, training and reset edges |
| `make bench-quality` | `signoff` coverage and mutants of the bench alone |
| `make mutant-proofs` | Equivalence proofs of the mutants that survive the bench, and the cases that must end in a counterexample (`tests/mutants/equiv.sh`). Takes about 25 minutes |
| `make model` | The Murphi model of the sideband message protocol (outside CI; needs the Debian package `rumur`) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | Flow stages; each stage reruns only when the content of its inputs changes |
| `make picture`, `make picture-route` | The placed and finished layout pictures, from the placement and finish stages |
| `make scan-sim`, `make gate-xprop` | Scan shift through all 16 chains and the four-state reset check, on the placed netlist |
| `make bumps` | Writes the bump feed points for IR drop from the power grid into `signoff/lphy.bumps.toml` |
| `make views`, `make views-check` | The views for chip integration in `build/views/`, and their read-back check with its bad cases |
| `make layout-checks` | The own checks on the finished layout: `check-clock` (insertion, skew, macro clocks), `check-trunk` (trunk layers), `check-layout` (SLVT share, utilization, layer use), `check-scan` and `check-gate` (scan shift and four-state simulations of the final netlist) |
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
| Constraints of each mode as signed off, with every name resolved | `lphy_func.sdc`, `lphy_shift.sdc` |
| Timing model at SS and FF, each corner in sessions of its own | `lphy_slow.lib`, `lphy_fast.lib` |

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | The plan: function, clocks, floorplan, clocking, power, scan, constraints and the derivation of sizes and margins |
| `doc/interface.rst` | The interface specification: ports, RDI, data path, training, sideband, registers, resets |
| `doc/design_review.rst` | The review findings DR-1 to DR-18 with their fixes and covering runs |
| `doc/verification.rst` | The reference model and its vectors, the top-level bench and the protocol model |
| `doc/integration.rst` | Integration notes for the chip: outline, pins, clocks, resets, power and bumps, the west pins, views |
| `runs/` | The table of flow runs and the record of each run that decided something |
