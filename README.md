# Hornero-LPHY

Hornero-LPHY is the logical PHY of one x32 Advanced-package UCIe module, built
for automotive grade on ASAP7 at 1.0 GHz. It moves 256-byte flits between the
die-to-die adapter on the north edge (RDI, 512 bits a cycle) and the
electrical PHY on the south edge (34 physical lanes each way, 16 bits a lane a
cycle), runs the sideband, trains the link and holds the PHY's registers. The
block is one flat level, `lphy` (top module `lphy_top`), with about 52,000
placed instances and 15 register-file macros.

![Finished layout](runs/lphy_route.png)

## Status

The design is routed to GDS and has had four full sign-off runs; it is not
signed off. RTL freeze is declared (see below). Layout and sign-off figures
come from run signoff-55dd04c, one `make signoff SIGNOFF_ARGS=--record` from
an empty build folder in which every stage ran on the files of commit 55dd04c
(`runs/fourth_route.rst`). It ended `SIGNOFF FAIL` with 25 checks passed:
clock pin slew at TT and data slew at SS fail, and nine routing markers stand
open. Bench figures come from that run and from CI (run ci-55dd04c). All runs
are in `runs/runs.rst`. Timing is at SS, TT and FF with the derates for OCV and
aging and the uncertainties. The macros' timing and power rest on their
typical-only views, so every slack, power and drop figure that involves a
macro is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Transmit throughput (`bench_tx_gbps`) | at least 512 Gb/s | 512 | signoff-55dd04c, `test=workload` |
| Receive throughput (`bench_rx_gbps`) | at least 512 Gb/s | 512 | signoff-55dd04c, `test=workload` |
| Transmit latency, x32 / x16 | at most 5 cycles | 4 / 5 | signoff-55dd04c, `test=workload`, `test=degrade` |
| Receive latency, x32 / x16 | at most 5 cycles | 4 / 5 | signoff-55dd04c, `test=workload`, `test=degrade` |
| Bench runs passing | all 10 | 10 of 10; 29.0 s of simulation together | signoff-55dd04c, quality-b60d4f7 |
| Coverage, lines / branches | at least 90% / 90% | 99.81% / 99.11% | signoff-55dd04c |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 26 / 19; survivors 1, 4, 7 and 102 proved equal at their units' ports, 13 open | signoff-55dd04c, equiv-ed1bf38 |
| Placed WNS `clk_core` / `clk_rx` | -50 ps or better | +84.8 / +89.4 ps (estimate) | signoff-55dd04c, placement |
| Synthesized cells | about 35,000 (estimate) | 43,564 with 9,258 flops | signoff-55dd04c |
| Placed instances | about 50,000 (estimate) | 54,298 placed, 59,987 logic instances at the end, at `COMPARE_LANES` 17 | signoff-55dd04c |
| `COMPARE_LANES` | 17 to 34 | 17 (54,720 instances at 34 on earlier RTL) | `runs/compare_lanes.rst` |
| Die area (`die_area_um2`) | at most 19,493 um2 | 19,487.3 um2, 196.128 x 99.360 um | signoff-55dd04c |
| Starting utilization | 52% | 52.2%, core 193.968 x 97.200 um; 61.0% finished | signoff-55dd04c |
| Macro pins facing their read capture registers | at least 90% each | 15 of 15 macros, lowest 95.3% (lane buffers 4 and 7) | place-rxq, signoff-55dd04c |
| Scan chains | 16, 13 / 2 / 1 by domain | 16, longest 619 flops; every chain shifts in the final netlist | signoff-55dd04c, `make check-scan` |
| Four-state reset check (DR-3) | no unknown control output | passes on the final netlist | signoff-55dd04c, `make check-gate` |
| `clk_core` insertion / skew | 350 ps / 80 ps | 386.3 / 135.0 ps with routed parasitics (miss); 343.4 / 92.2 ps without the two ring-head branches that the ECO split | signoff-55dd04c, `make check-clock` |
| Macro clocks early (DR-7) | inside the routed window, 10 to 194.4 ps | all 30 inside (11.4 to 37.5 ps), 16 inside the 20 to 30 ps aim | signoff-55dd04c, `make check-clock` |
| Trunk on M6 and M7 | at least 90% | 98.5% of 728.2 um | signoff-55dd04c, `make check-trunk` |
| Global route overflow | none | none | signoff-55dd04c |
| Detailed route violations | none | 0 after detailed route and after each ECO round by the router; 9 spacing markers beside the trunk in signoff's routing check (open) | signoff-55dd04c |
| SLVT share | at most 28% | 0% (LVT only) | signoff-55dd04c, `make check-layout` |
| Sign-off setup, SS / TT / FF | not negative | met in both modes at every corner, +7.4 ps at worst | signoff-55dd04c |
| Sign-off hold, SS / TT / FF | not negative | met in both modes at every corner, +0.3 ps at worst (estimate, into a macro) | signoff-55dd04c |
| Port register clock skew | at most 50 ps from the mean arrival | 27.6 ps at worst | signoff-55dd04c |
| Slew | at most 120 ps | 12 pins over at SS, up to 165.3 ps (miss) | signoff-55dd04c |
| Clock pin slew | at most 60 ps | 13 of 9,258 pins over at TT, up to 67.6 ps (miss) | signoff-55dd04c |
| Equivalence, final to synthesized netlist | proved | passes | signoff-55dd04c |
| Gate-level bench | every run passes on both netlists | 20 of 20 items pass | signoff-55dd04c |
| LVS | clean | passes | signoff-55dd04c |
| DRC | clean | no marker outside the classes that stock blocks break, on a 40-of-200-window sample | signoff-55dd04c |
| Power | within the limits | passes, 156.5 mW (estimate) | signoff-55dd04c |
| Static IR drop | 2.5% a rail | 1.71% on VDD, 1.82% on VSS (estimate) | signoff-55dd04c |
| Constraints and taps (`signoff --early`) | pass | sdc, constrained, exceptions, placement pass in both modes | ci-55dd04c |
| CI time | about 20 minutes | 19.5 minutes, two steps at a time on at most eight threads, on a shared machine | ci-55dd04c |

## RTL freeze

The RTL was frozen at commit 2100ba1. One change has come in since, for a
failing test: commit 09259fc holds the receive reset status until the last
reset stage releases too, which test `design.stopped_clock` of
`tests/resets/run.sh` showed (the status read released while the stages still
held the reset after a pulse with `clk_rx` stopped). Run signoff-55dd04c is the
first on that RTL. The outline that 52% starting utilization gives for it is a
die of 196.128 x 99.360 um (19,487.3 um2), inside the freeze outline of
196.182 x 99.360 um. A later RTL change needs a reason from a report, a review
or a failing test. The second change came from the bench run
`rx_reset_at_entry`, which failed on the RTL of run signoff-55dd04c: a receive
reset during the lane buffer flush at the entry to Active started no retrain,
because `lphy_rx_crossing` raised `reset_seen` only while `ready` was 1. The
crossing now pulses `reset_seen` on every fall of the synchronized receive
reset (one register more), and the run is a sign-off run.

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
- The top-level bench: ten runs with directed cases for DR-1 to DR-18, the
  pl_cfg order of an adapter message and a completion ready together, an
  SBINIT handshake answered with SBINIT_RSP alone, coverage and mutants, all
  in CI. It passes on the synthesized and the final netlist with random start
  values. Mutants 1, 4, 7 and 102 are proved equal to the original RTL at the
  ports of their units (`make mutant-proofs`).
- Constraints for `func` and `shift`, and the flow from synthesis to GDS:
  scan stitching, the designed clock trees with the trunk on M6 and M7
  through both routers and the ECO, global and detailed routing, a scripted
  ECO in rounds of their own sessions, fill and the GDS stream.
- The power grid: straps up to M8 over each macro and a dense M8 mesh, with
  the bump map of the current outline. The static drop is 1.71% and 1.82%
  with the sources at the bumps (estimate).
- The views for chip integration in one folder (`make views`), read back by
  `make views-check`. The timing models carry the derates.
- The macro clock window, derived from the routed paths (plan, *Window from
  the routed paths*); every macro clock pin lies inside it.
- In run signoff-55dd04c, setup, hold, port skew, capacitance, equivalence,
  power, IR drop, crossings, structure, LVS, the gate-level bench and the scan
  and four-state simulations of the final netlist pass, the DRC sample has no
  marker that stock blocks do not share, and `runs/signoff.csv` holds its
  figures.
- CI runs in about 20 minutes (19.5 minutes in run ci-55dd04c, 62 before).

Open (each stands in `signoff/pending`, `tests/flow/misses` or
`tests/bench/misses` with its figure):

- The `clk_core` tree misses its insertion and skew limits with routed
  parasitics (386.3 and 135.0 ps). The ECO's wire split put a buffer on two
  branches of the tree behind the gate of receive-queue ring head 1, whose
  first net read 135 ps of slew, and 16 registers arrive 40 ps late. Without
  those branches the insertion is 343.4 ps and the skew 92.2 ps, still over
  the limit after three attempts at the tree (`runs/fourth_route.rst`).
- Slew at SS on 12 pins, up to 165.3 ps, 9 of them on three ring-head nets of
  the receive queue and their ECO buffers, and clock pin slew at TT on 13
  pins, up to 67.6 ps. The ECO's `repair_design` sizes the nets it makes with
  no parasitics, so each round leaves new misses. The clock pins over the
  limit lie on three wide leaf nets, the worst driving 13 registers up to 24
  um from its buffer.
- Signoff's routing check finds 9 spacing markers beside the trunk nets (13
  in run signoff-aec1c63): wires 64 nm from a trunk wire, where the rule asks
  72 nm, on nets of ECO buffers and nets that the ECO rerouted.
- Mutant 13 survives the bench and has no proof. As far as the RTL was
  analysed, the flush at a restart of the lane buffer reads the acknowledge up
  to two cycles sooner in the mutant, so after a receive reset in a lane check
  or compare phase a word or two more can be written or counted. The
  specification times neither (verification notes, *Mutants that no run can
  catch*).
- A change of `test_mode` at a `clk_core` edge can pulse the receive reset
  through the reset multiplexer for an instant, as the synthesized netlist
  showed in zero-delay simulation. `test_mode` is a static mode pin; the
  bench changes it away from the edge.
- The design is 8.6% above the 50,000-instance estimate at the lowest
  `COMPARE_LANES` (17); no function was cut to reach the estimate.
- The plan puts the scan pins on the west edge, which abuts the next copy of
  the block on the die; reaching them needs a decision at chip level.
- Only LVT cells are used; the SLVT share is 0%.
- Release 1.0 has not been made.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | Everything CI runs (the test command of `.ci/run`): model self-test and vector check, the four-state reset check, `signoff run signoff/lphy.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, the floorplan, scan and bump-map checks with their bad inputs, and the scan shift and four-state simulations of the placed netlist. `.ci/run` runs the steps two at a time on at most eight threads (`CI_LANES=1` for one at a time); it took 17.9, 23.7, 19.5, 18.0 and 19.9 minutes in runs ci-4f99bc5, ci-4f99bc5-2, ci-55dd04c, ci-90ff3b4 and ci-5049058 on a shared machine |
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
