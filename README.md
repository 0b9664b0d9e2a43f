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

The design is routed to GDS and has had three full sign-off runs; it is not
signed off. RTL freeze is declared (see below). Layout and sign-off figures
come from run signoff-aec1c63, one `make signoff SIGNOFF_ARGS=--record` from
an empty build folder on the files of commit aec1c63 (`runs/third_route.rst`).
Two later commits mend what that run found outside the layout: the GDS
stream (2e57c8f, checked by run lvs-rect on the run's DEF) and the
gate-level bench (7d41384, checked by run gatesim-7cd3cf7 on the run's
layout). Bench figures come from the run and from CI (run ci-7cd3cf7). All
runs are in `runs/runs.rst`. Timing is at SS, TT and FF with the derates for
OCV and aging and the uncertainties. The macros' timing and power rest on
their typical-only views, so every slack, power and drop figure that involves
a macro is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Transmit throughput (`bench_tx_gbps`) | at least 512 Gb/s | 512 | signoff-aec1c63, `test=workload` |
| Receive throughput (`bench_rx_gbps`) | at least 512 Gb/s | 512 | signoff-aec1c63, `test=workload` |
| Transmit latency, x32 / x16 | at most 5 cycles | 4 / 5 | signoff-aec1c63, `test=workload`, `test=degrade` |
| Receive latency, x32 / x16 | at most 5 cycles | 4 / 5 | signoff-aec1c63, `test=workload`, `test=degrade` |
| Bench runs passing | all 10, under 40 s together | 10 of 10; 27.1 s together at a load of about 10 | bench-2b26e07 |
| Coverage, lines / branches | at least 90% / 90% | 99.81% / 99.11% | signoff-aec1c63 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 26 / 18; survivors 1, 4, 7, 13 and 93, 102 in control logic | signoff-aec1c63 |
| Placed WNS `clk_core` / `clk_rx` | -50 ps or better | +80.1 / +145.7 ps (estimate) | signoff-aec1c63, placement |
| Synthesized cells | about 35,000 (estimate) | 43,547 with 9,258 flops | signoff-aec1c63 |
| Placed instances | about 50,000 (estimate) | 54,101 placed, 59,801 logic instances at the end, at `COMPARE_LANES` 17 | signoff-aec1c63 |
| `COMPARE_LANES` | 17 to 34 | 17 (54,720 instances at 34 on earlier RTL) | `runs/compare_lanes.rst` |
| Starting utilization | 52% | 52.0%, core 194.0 x 97.2 um; 60.9% finished | signoff-aec1c63 |
| Macro pins facing their read capture registers | at least 90% each | 15 of 15 macros, lowest 95.3% (lane buffers 4 and 7) | place-rxq |
| Scan chains | 16, 13 / 2 / 1 by domain | 16, longest 620 flops; every chain shifts in the final netlist | signoff-aec1c63, `make check-scan` |
| Four-state reset check (DR-3) | no unknown control output | passes on the final netlist | signoff-aec1c63, `make check-gate` |
| `clk_core` insertion / skew | 350 ps / 80 ps | 360.9 / 98.1 ps with routed parasitics (miss) | signoff-aec1c63, `make check-clock` |
| Macro clocks early (DR-7) | 20 to 30 ps | 12 of 30 pins inside, all 30 within 10 to 40 ps (miss) | signoff-aec1c63, `make check-clock` |
| Trunk on M6 and M7 | at least 90% | 76.3% of 729.4 um (miss) | signoff-aec1c63, `make check-trunk` |
| Global route overflow | none | none | signoff-aec1c63 |
| Detailed route violations | none | 0 after detailed route and after each ECO round by the router; 13 spacing markers in signoff's routing check (miss) | signoff-aec1c63 |
| SLVT share | at most 28% | 0% (LVT only) | signoff-aec1c63, `make check-layout` |
| Sign-off setup, SS / TT / FF | not negative | met in both modes at every corner, +22.1 ps at worst | signoff-aec1c63 |
| Sign-off hold, SS / TT / FF | not negative | met in both modes at every corner, +3.3 ps at worst | signoff-aec1c63 |
| Port register clock skew | at most 50 ps from the mean arrival | 34.0 ps at worst | signoff-aec1c63 |
| Slew | at most 120 ps | met | signoff-aec1c63 |
| Equivalence, final to synthesized netlist | proved | passes | signoff-aec1c63 |
| Gate-level bench | every run passes on both netlists | every run stopped at 0.5 ns with the bench of the run; all 80 pass with the bench of 7d41384 | signoff-aec1c63, gatesim-7cd3cf7 |
| LVS | clean | 2 wire ends missing from the run's GDS; the GDS streamed again by the current stream script passes | signoff-aec1c63, lvs-rect |
| DRC | clean | no marker outside the classes that stock blocks break, on a 40-of-200-window sample; the 2 wire ends as for LVS | signoff-aec1c63 |
| Power | within the limits | passes, 156.6 mW, 111.8 mW of it in the macros (estimate) | signoff-aec1c63 |
| Static IR drop | 2.5% a rail | 1.72% on VDD, 1.82% on VSS (estimate) | signoff-aec1c63 |
| Constraints and taps (`signoff --early`) | pass | sdc, constrained, exceptions, placement pass in both modes | ci-7cd3cf7 |

## RTL freeze

The RTL is frozen at commit 2100ba1, the RTL of every run above. The outline
that 52% starting utilization gave is a die of 196.182 x 99.360 um
(19,492.6 um2) with a core of 194.022 x 97.200 um. A later RTL change needs a
reason from a report, a review or a failing test. One finding calls for a
change: the reset status after a pulse with `clk_rx` stopped (failing test
`design.stopped_clock`). Branch rsfix holds that change, which the test then
passes; it has not been through the flow. Setup is met at every corner, so
timing calls for no change.

## What is closed and what is open

Closed:

- The specification (`doc/interface.rst` with its training, sideband and
  register sections), the plan with its derivations (`doc/plan.rst`), the
  review table (`doc/design_review.rst`, DR-1 to DR-18) and integration notes.
- The Murphi model of the sideband message protocol between two dies, with
  training, L1, L2, retrain, the three queue rings, credits, register reads
  from both adapters and a one-domain reset (`make model`, about six minutes
  on a loaded machine). The single-ring queue of the earlier design deadlocks
  in it (DR-13).
- The reference model of the data path and its committed vectors, checked in
  CI.
- Full-size RTL of every unit, with unit tests under `tests/` (transmit,
  receive, sideband, training and the reset-edge test), frozen at 2100ba1.
- The top-level bench: ten runs that pass in 27 s together, with directed
  cases for DR-1 to DR-18, the pl_cfg order of an adapter message and a
  completion ready together, coverage and mutants, all in CI. It passes on
  the synthesized and the final netlist with random start values.
- Constraints for `func` and `shift`, and the flow from synthesis to GDS:
  scan stitching, the designed clock trees, global and detailed routing, a
  scripted ECO in rounds of their own sessions, fill and the GDS stream.
  Detailed routing converges to no violation in 52 to 61 minutes on eight
  threads.
- The power grid: straps up to M8 over each macro and a dense M8 mesh. The
  static drop is 1.72% and 1.82% with the sources at the bumps (estimate).
- The views for chip integration in one folder (`make views`): GDS, a
  netlist with the RTL's bus ports, parasitics and timing models at SS and
  FF, the constraints of both modes and the abstract. The timing models
  carry the derates (run record Hand-off views from the build).
- Sign-off's crossing and structure checks: every crossing and reset has a
  `[[crossing]]` entry and every constant output an `[[allow]]` entry, each
  with its reason.
- In run signoff-aec1c63, setup, hold, slew, port skew, equivalence, power,
  IR drop, crossings, structure, clocks and the scan and four-state
  simulations of the final netlist pass, the DRC sample has no marker that
  stock blocks do not share, and `runs/signoff.csv` holds its figures.

Open (each stands in `signoff/pending`, `tests/flow/misses` or
`tests/bench/misses` with its figure):

- Signoff's routing check finds 13 spacing markers that the router did not
  report: 12 on M6 between the `clk_core` trunk net, which has a non-default
  rule, and nets of buffers that the first ECO round put halfway along wires
  beside it, and 1 on M7 beside the `clk_rx` root net.
- The ECO's first round split 64 wires over the slew limit where 2 needed it,
  since nets that `repair_design` had changed still carried stale extracted
  parasitics. Branch eco2 splits only unchanged nets; it has not run in a
  full flow.
- The `clk_core` tree misses its insertion and skew limits with routed
  parasitics (360.9 and 98.1 ps), 18 macro clock pins lie outside the DR-7
  window, and the trunk is 76.3% on M6 and M7, where global routing dropped
  the rule of one tap net. Branch clk5 keeps the trunk buffers clear of the
  macros, moves each clock gate to the tap nearest its registers and sizes
  the gate roots by trial. At global route it reads 315.3 ps and 77.0 ps,
  and the trunk's guides lie wholly on M6 and M7, with one macro clock pin
  40.5 ps early. It has not run through detailed routing.
- After a pulse on `rst_rx_n` while `clk_rx` is stopped, the status of
  `lphy_reset_sync` reads released at the first and second `clk_rx` edges,
  though the synchronized reset asserts only at the second and releases at
  the fourth. This breaks the rule of the Clocks and resets section that no
  domain is seen out of reset before its registers are. The test
  `design.stopped_clock` of `tests/resets/run.sh` shows it and stands in
  `tests/resets/misses`. The change on branch rsfix mends it.
- A change of `test_mode` at a `clk_core` edge can pulse the receive reset
  through the reset multiplexer for an instant, as the synthesized netlist
  showed in zero-delay simulation. `test_mode` is a static mode pin; the
  bench changes it away from the edge.
- A receive reset that the core sees during the flush at the entry to
  Active starts no retrain, because `lphy_rx_crossing` raises `reset_seen`
  only while `ready` is 1. The die stays in Active with the lane buffer closed
  and drops the partner's beats. The bench run `rx_reset_at_entry` shows it
  and stands in `tests/bench/misses`.
- Mutant 13 survives the bench and has no proof. As far as the RTL was
  analysed, its only effect beyond timing is a retrain after a receive reset
  in the last one or two cycles of such a flush, which the specification
  requires, so no test that checks the specification can catch it (bench
  section of `doc/verification.rst`). Mutants 1, 4, 7 and 102 are proved
  equal to the original RTL at their units' ports.
- The design is 8.2% above the 50,000-instance estimate at the lowest
  `COMPARE_LANES` (17); no function was cut to reach the estimate.
- The plan puts the scan pins on the west edge, which abuts the next copy of
  the block on the die; reaching them needs a decision at chip level.
- Only LVT cells are used; the SLVT share is 0%.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | Everything CI runs (the test command of `.ci/run`): model self-test and vector check, the four-state reset check, `signoff run signoff/lphy.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, the floorplan, scan and bump-map checks with their bad inputs, and the scan shift and four-state simulations of the placed netlist. `.ci/run` runs the steps two at a time on at most eight threads (`CI_LANES=1` for one at a time); it took 17.9 and 23.7 minutes in runs ci-4f99bc5 and ci-4f99bc5-2 on a shared machine |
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
