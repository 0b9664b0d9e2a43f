# Hornero-LPHY

Hornero-LPHY is the logical PHY of one x32 Advanced-package UCIe module, built
for automotive grade on ASAP7 at 1.0 GHz. It moves 256-byte flits between the
die-to-die adapter on the north edge (RDI, 512 bits a cycle) and the
electrical PHY on the south edge (34 physical lanes each way, 16 bits a lane a
cycle), runs the sideband, trains the link and holds the PHY's registers. The
block is one flat level, `lphy` (top module `lphy_top`), with about 54,000
placed instances and 15 register-file macros.

![Finished layout](runs/lphy_route.png)

## Status

The design is routed to GDS and has had five full sign-off runs; it is not
signed off. Release 1.0 is commit 5049058 (see *Releases*). Layout and
sign-off figures come from its release run signoff-5049058, one `make signoff
SIGNOFF_ARGS=--record` in a fresh clone of 5049058 with an empty build folder
(`runs/release_1_0.rst`). It ended `SIGNOFF FAIL` with 24 checks passed:
hold misses by 6.3 ps on one scan path, slew, clock pin slew and 24 routing
markers stand open, and the own clock check fails. Bench figures come from
that run and from CI (run ci-5049058). All runs are in `runs/runs.rst`. Timing
is at SS, TT and FF with the derates for OCV and aging and the uncertainties.
The macros' timing and power rest on their typical-only views, so every
slack, power and drop figure that involves a macro is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Transmit throughput (`bench_tx_gbps`) | at least 512 Gb/s | 512 | signoff-5049058, `test=workload` |
| Receive throughput (`bench_rx_gbps`) | at least 512 Gb/s | 512 | signoff-5049058, `test=workload` |
| Transmit latency, x32 / x16 | at most 5 cycles | 4 / 5 | signoff-5049058, `test=workload`, `test=degrade` |
| Receive latency, x32 / x16 | at most 5 cycles | 4 / 5 | signoff-5049058, `test=workload`, `test=degrade` |
| Bench runs passing | all 11 | 11 of 11; 26.4 s of simulation together | signoff-5049058, bench-5049058 |
| Coverage, lines / branches | at least 90% / 90% | 99.81% / 99.11% | signoff-5049058 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 26 / 19; survivors 1, 4, 7 and 102 proved equal at their units' ports, 13 changes only words that the specification leaves free | signoff-5049058, equiv-5049058 |
| Placed WNS `clk_core` / `clk_rx` | -50 ps or better | +83.4 / +142.8 ps (estimate) | signoff-5049058, placement |
| Synthesized cells | about 35,000 (estimate) | 43,537 with 9,259 flops | signoff-5049058 |
| Placed instances | about 50,000 (estimate) | 54,217 placed, 60,625 logic instances at the end, at `COMPARE_LANES` 17 | signoff-5049058 |
| `COMPARE_LANES` | 17 to 34 | 17 (54,720 instances at 34 on earlier RTL) | `runs/compare_lanes.rst` |
| Die area (`die_area_um2`) | at most 19,493 um2 | 19,487.3 um2, 196.128 x 99.360 um | signoff-5049058 |
| Starting utilization | 52% | 52.2%, core 193.968 x 97.200 um; 61.2% finished | signoff-5049058, `make flow-check`, `make check-layout` |
| Macro pins facing their read capture registers | at least 90% each | 15 of 15 macros, lowest 95.3% (lane buffers 4 and 7), on the RTL before 1.0; not measured on the release placement | place-rxq |
| Scan chains | 16, 13 / 2 / 1 by domain | 16, longest 620 flops; every chain shifts in the final netlist | signoff-5049058, `make check-scan` |
| Four-state reset check (DR-3) | no unknown control output | passes on the final netlist | signoff-5049058, `make check-gate` |
| `clk_core` insertion / skew | 350 ps / 80 ps | 424.4 / 156.0 ps with routed parasitics (miss); the ECO split six clock nets, four on the ring-head 1 tree | signoff-5049058, `make check-clock` |
| Macro clocks early (DR-7) | inside the routed window, 10 to 194.4 ps | all 30 inside (19.6 to 40.7 ps), 9 inside the 20 to 30 ps aim | signoff-5049058, `make check-clock` |
| Trunk on M6 and M7 | at least 90% | 98.4% of 753.2 um | signoff-5049058, `make check-trunk` |
| Global route overflow | none | none | signoff-5049058 |
| Detailed route violations | none | 0 after detailed route and after each ECO round by the router; 24 spacing markers beside the trunk in signoff's routing check (open) | signoff-5049058 |
| SLVT share | at most 28% | 0% (LVT only) | signoff-5049058, `make check-layout` |
| Sign-off setup, SS / TT / FF | not negative | met in both modes at every corner, +4.0 ps at worst | signoff-5049058 |
| Sign-off hold, SS / TT / FF | not negative | -6.3 ps at FF, -3.8 ps at SS, on one scan path between two ring-head registers in both modes (miss) | signoff-5049058 |
| Port register clock skew | at most 50 ps from the mean arrival | 44.1 ps at worst | signoff-5049058 |
| Slew | at most 120 ps | 25 pins over at SS, up to 173.8 ps, and 9 at TT and FF on the ring-head 1 clock tree (miss) | signoff-5049058 |
| Clock pin slew | at most 60 ps | 2 of 9,259 pins over at TT, up to 62.9 ps (miss) | signoff-5049058 |
| Equivalence, final to synthesized netlist | proved | passes | signoff-5049058 |
| Gate-level bench | every run passes on both netlists | 22 of 22 items pass | signoff-5049058 |
| LVS | clean | passes | signoff-5049058 |
| DRC | clean | no marker outside the classes that stock blocks break, on a 40-of-200-window sample | signoff-5049058 |
| Power | within the limits | passes, 156.8 mW (estimate) | signoff-5049058 |
| Static IR drop | 2.5% a rail | 1.71% on VDD, 1.83% on VSS (estimate) | signoff-5049058 |
| Constraints and taps (`signoff --early`) | pass | sdc, constrained, exceptions, placement pass in both modes | ci-5049058 |
| CI time | about 20 minutes | 19.9 minutes, two steps at a time on at most eight threads, on a shared machine | ci-5049058 |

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
  review table (`doc/design_review.rst`, DR-1 to DR-18) and integration notes.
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
- In run signoff-5049058, setup, port skew, capacitance, equivalence, power,
  IR drop, crossings, structure, LVS, the gate-level bench and the scan and
  four-state simulations of the final netlist pass, the DRC sample has no
  marker that stock blocks do not share, and `runs/signoff.csv` holds its
  figures.
- CI runs in about 20 minutes (19.9 minutes in run ci-5049058, 62 before).

Open (each stands in `signoff/pending`, `tests/flow/misses` or
`tests/bench/misses` with its figure):

- Hold misses by 6.3 ps at FF on one scan path between two receive-queue
  ring-head registers (`rx_head[161]` to `rx_head[160]`). The ECO's last
  round is routed without a timing check after it.
- Slew at SS on 25 pins, up to 173.8 ps, on the nets of receive-queue
  ring-head registers (`SDFHx1` cells beside their macro that drive loads
  about 20 um north and south, and that the dont-use list keeps from being
  sized) and their ECO buffers, and at TT and FF on 9 buffer inputs of the
  ring-head 1 clock tree. Clock pin slew at TT on 2 pins, up to 62.9 ps.
- The `clk_core` tree misses its insertion and skew limits with routed
  parasitics (424.4 and 156.0 ps). The ECO split six clock nets, four of
  them on the tree behind the gate of receive-queue ring head 1, whose first
  net drives 16 `BUFx12f` over up to 40 um. The tree itself is built to more
  than the 40 ps nominal skew that the derates allow (`runs/fourth_route.rst`).
- Signoff's routing check finds 24 spacing markers beside the trunk nets (9
  in run signoff-55dd04c), most of them against nets of the ECO's wire
  splits.
- A change of `test_mode` at a `clk_core` edge can pulse the receive reset
  through the reset multiplexer for an instant, as the synthesized netlist
  showed in zero-delay simulation. `test_mode` is a static mode pin; the
  bench changes it away from the edge.
- The design is 8.4% above the 50,000-instance estimate at the lowest
  `COMPARE_LANES` (17, run signoff-5049058); no function is added or cut to
  meet the estimate.
- The scan and test pins are on the west edge, which faces the next copy of
  the block; the copies must leave a channel of 1.728 um between them for
  these pins (integration notes, *Reaching the west pins*).
- Only LVT cells are used; the SLVT share is 0%.

## Releases

| Release | Commit | Runs | Verdict |
|---|---|---|---|
| 1.0 | 5049058 | signoff-5049058 (`make signoff SIGNOFF_ARGS=--record`, views included, in a fresh clone with an empty build folder), release-5049058 (`signoff run signoff/lphy.toml --release` on that build) | `SIGNOFF FAIL`: not signed off |

Release 1.0 is the design as it stands, with these items open (the run
record `runs/release_1_0.rst` compares each with the closure run
signoff-55dd04c):

| Item | Figure in release 1.0 | Check |
|---|---|---|
| Hold | -6.3 ps at FF on one scan path between ring-head registers | `slack` |
| Slew | 25 pins at SS up to 173.8 ps; 9 at TT and FF up to 140.4 ps on the ring-head 1 clock tree | `electrical` |
| Clock pin slew | 2 of 9,259 pins at TT, up to 62.9 ps | `clocks` |
| Routing | 24 spacing markers beside the trunk nets | `routing` |
| Recorded figures | 19,067 excepted endpoints against 19,065 recorded from the closure run | `record` (release bars only) |
| `clk_core` insertion / skew | 424.4 / 156.0 ps | `make check-clock` |

Every other sign-off check passes. The views of 1.0 are those of `make
views` on 5049058; their timing models rest on the macros' typical-only
views, so their macro arcs are estimates.

Mutant 13 was listed open in 1.0. It has since been settled as a survivor,
with the RTL unchanged, because the specification now leaves free the words
that it changes (see *What is closed and what is open*).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | Everything CI runs (the test command of `.ci/run`): model self-test and vector check, the four-state reset check, `signoff run signoff/lphy.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, the floorplan, scan and bump-map checks with their bad inputs, and the scan shift and four-state simulations of the placed netlist. `.ci/run` runs the steps two at a time on at most eight threads (`CI_LANES=1` for one at a time); it took 17.9, 23.7, 19.5, 18.0, 19.9 and 21.4 minutes in runs ci-4f99bc5, ci-4f99bc5-2, ci-55dd04c, ci-90ff3b4, ci-5049058 and ci-376cd8e on a shared machine |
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
