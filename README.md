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

The design is routed to GDS and has had its first full sign-off run; it is
not signed off. RTL freeze is declared (see below). Layout figures come from
run route-319dba3 (`make final` at commit 319dba3 from an empty build
folder) and its sign-off run signoff-3ccd047 (`make signoff` on that layout
with the bench of commit 3ccd047), and the netlist checks from run
finish-a952285, the finish stage of commit a952285 on the same ECO database.
Bench figures come from run ci-3ccd047 (CI on commit 3ccd047). All runs are
in `runs/runs.rst` and `runs/first_route.rst`. Timing is at SS, TT and FF
with the derates for OCV and aging and the uncertainties. The macros' timing
rests on their typical-only views, so every slack that involves a macro is
an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Transmit throughput (`bench_tx_gbps`) | at least 512 Gb/s | 512 | signoff-3ccd047, `test=workload` |
| Receive throughput (`bench_rx_gbps`) | at least 512 Gb/s | 512 | signoff-3ccd047, `test=workload` |
| Transmit latency, x32 / x16 | at most 5 cycles | 4 / 5 | signoff-3ccd047, `test=workload`, `test=degrade` |
| Receive latency, x32 / x16 | at most 5 cycles | 4 / 5 | signoff-3ccd047, `test=workload`, `test=degrade` |
| Bench runs passing | all 10, under 40 s together | 10 of 10; 27.1 s together at a load of about 10 | bench-2b26e07 |
| Coverage, lines / branches | at least 90% / 90% | 99.81% / 99.11% | ci-3ccd047 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 26 / 18; survivors 1, 4, 7, 13 and 93, 102 in control logic | ci-3ccd047 |
| Placed WNS `clk_core` / `clk_rx` | -50 ps or better | +80.1 / +145.7 ps (estimate) | route-319dba3, placement |
| Synthesized cells | about 35,000 (estimate) | 43,547 with 9,258 flops | route-319dba3 |
| Placed instances | about 50,000 (estimate) | 54,101 placed, 59,750 logic instances at the end, at `COMPARE_LANES` 17 | route-319dba3 |
| `COMPARE_LANES` | 17 to 34 | 17 (54,720 instances at 34 on earlier RTL) | `runs/compare_lanes.rst` |
| Starting utilization | 52% | 52.0%, core 194.0 x 97.2 um; 60.9% finished | route-319dba3 |
| Macro pins facing their read capture registers | at least 90% each | 14 of 15 macros; the third receive-queue macro 82.5% (listed miss, `tests/flow/misses`) | route-319dba3 |
| Scan chains | 16, 13 / 2 / 1 by domain | 16, longest 620 flops; every chain shifts in the final netlist | finish-a952285, `make check-scan` |
| Four-state reset check (DR-3) | no unknown control output | passes on the final netlist | finish-a952285, `make check-gate` |
| `clk_core` insertion / skew | 350 ps / 80 ps | 390.2 / 128.2 ps with routed parasitics (miss) | route-319dba3, `make check-clock` |
| Macro clocks early (DR-7) | 20 to 30 ps | 13 of 30 pins inside; 4 outside 10 to 40 ps (miss) | route-319dba3, `make check-clock` |
| Trunk on M6 and M7 | at least 90% | 82.6% of 818.9 um (miss) | route-319dba3, `make check-trunk` |
| Global route overflow | none | none | route-319dba3 |
| Detailed route violations | none | 0 after detailed route; 862 after the ECO (miss) | route-319dba3 |
| SLVT share | at most 28% | 0% (LVT only) | route-319dba3, `make check-layout` |
| Sign-off setup, SS / TT / FF | not negative | met in both modes at every corner; +10.1 ps at SS | signoff-3ccd047 |
| Sign-off hold, SS / TT / FF | not negative | -8.8 ps at FF and -2.2 ps at TT, on 2 and 1 endpoints (miss) | signoff-3ccd047 |
| Port register clock skew | at most 50 ps from the mean arrival | 60.7 ps on `clk_core`, 2 of 2,159 port registers (miss) | signoff-3ccd047 |
| Slew | at most 120 ps | 9 pins up to 125.2 ps (miss) | signoff-3ccd047 |
| Equivalence, final to synthesized netlist | proved | passes | finish-a952285 |
| LVS | clean | passes (no LVS deck for ASAP7: wires traced to the cells' pins) | signoff-3ccd047 |
| DRC | clean | 6 markers of M6.W.3 (vertical M6 at an even multiple of its minimum width, which the double-width trunk rule gives; not yet traced to nets); the routing check finds 1 M7 spacing marker (miss) | signoff-3ccd047 |
| Static IR drop | 2.5% a rail | not measured: the final netlist's ports are bit-blasted (miss) | finish-a952285 |
| Constraints and taps (`signoff --early`) | pass | sdc, constrained, exceptions, placement pass in both modes | ci-3ccd047 |

## RTL freeze

The RTL is frozen at commit 2100ba1, the RTL of every run above. The routed
runs call for no RTL change: setup is met at every corner and the misses lie
in the clock tree, the ECO and the flow's netlist. The outline that 52%
starting utilization gave is a die of 196.182 x 99.360 um (19,492.6 um2)
with a core of 194.022 x 97.200 um. A later RTL change needs a reason from a
report, a review or a failing test.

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
  completion ready together, coverage and mutants, all in CI.
- Constraints for `func` and `shift`, and the flow from synthesis to GDS:
  scan stitching, the designed clock trees, global and detailed routing, a
  scripted ECO, fill and the GDS stream. Detailed routing converges to no
  violation in 40 minutes on eight threads.

Open (each stands in `signoff/pending` or `tests/flow/misses` with its
figure):

- The ECO's route stalls at 862 violations (mostly M2 shorts) after its
  hold and slew repair, and its first attempt stops on DRT-1231 at an
  unchanged pin; the cause is not found. Hold misses by 8.8 ps at FF on two
  scan paths and 9 pins exceed the 120 ps slew limit by up to 5.2 ps.
- The `clk_core` tree misses its insertion and skew limits with routed
  parasitics (390.2 and 128.2 ps), 17 macro clock pins lie outside the DR-7
  window, and the trunk is 82.6% on M6 and M7. A development run of the clock
  stage that legalizes the balancing buffers before each round came to
  357.8 ps and 88.9 ps at the clock stage, and is not merged.
- The synthesized netlist has bit-blasted ports, so signoff cannot match the
  final netlist to the RTL's ports, which stops the gate-level bench, power
  and IR drop, and the RTL check.
- The configuration has no `[[crossing]]` entries yet (90 crossings
  unlisted) and no `[[allow]]` for the 29 constant outputs.
- No run has recorded `runs/signoff.csv` (`signoff run --record`), and the
  port registers of the late receive-queue head gate miss the 50 ps port skew.
- After a pulse on `rst_rx_n` while `clk_rx` is stopped, the status of
  `lphy_reset_sync` reads released at the first and second `clk_rx` edges,
  though the synchronized reset asserts only at the second and releases at
  the fourth. This breaks the rule of the Clocks and resets section that no
  domain is seen out of reset before its registers are. The test
  `design.stopped_clock` of `tests/resets/run.sh` shows it and stands in
  `tests/resets/misses`. It is the first candidate for a change after RTL
  freeze.
- Mutant survivors 93 and 102 in control logic have no test (the control bar
  passes without them); survivors 1, 4, 7 and 13 are explained in the bench
  section of `doc/verification.rst`.
- The third receive-queue macro has 82.5% of its read capture registers on
  its pin side against the 90% floorplan target (listed miss).
- The design is 8.2% above the 50,000-instance estimate at the lowest
  `COMPARE_LANES` (17); no function was cut to reach the estimate.
- The plan puts the scan pins on the west edge, which abuts the next copy of
  the block on the die; reaching them needs a decision at chip level.
- Only LVT cells are used; the SLVT share is 0%.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | Everything CI runs (the test command of `.ci/run`): model self-test and vector check, the four-state reset check, `signoff run signoff/lphy.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, the floorplan, scan and bump-map checks with their bad inputs, and the scan shift and four-state simulations of the placed netlist |
| `make sim RUNS="+test=workload"` | Builds the top-level bench with Verilator and runs the named entries |
| `make units` | Unit tests of the transmit path, receive path, sideband, training and reset edges |
| `make bench-quality` | `signoff` coverage and mutants of the bench alone |
| `make model` | The Murphi model of the sideband message protocol (outside CI; needs the Debian package `rumur`) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | Flow stages; each stage reruns only when the content of its inputs changes |
| `make picture`, `make picture-route` | The placed and finished layout pictures, from the placement and finish stages |
| `make scan-sim`, `make gate-xprop` | Scan shift through all 16 chains and the four-state reset check, on the placed netlist |
| `make bumps` | Writes the bump feed points for IR drop from the power grid into `signoff/lphy.bumps.toml` |
| `make layout-checks` | The own checks on the finished layout: `check-clock` (insertion, skew, macro clocks), `check-trunk` (trunk layers), `check-layout` (SLVT share, utilization, layer use), `check-scan` and `check-gate` (scan shift and four-state simulations of the final netlist) |
| `make signoff` | Rebuilds the layout to GDS, runs every own layout check (with `-k`, so all of them run), then every `signoff` check; fails if any of them fails |

The project needs these tools on the path: `signoff` (the sign-off command of
the machine, which judges every check of the project), Yosys, OpenROAD,
Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`, for the
GDS), ImageMagick's `convert` (for the pictures), Python 3 and, for `make model`, rumur. The ASAP7 platform
is read from `$FLOW_HOME/platforms/asap7`. `build/` holds every output and
starts empty.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | The plan: function, clocks, floorplan, clocking, power, scan, constraints and the derivation of sizes and margins |
| `doc/interface.rst` | The interface specification: ports, RDI, data path, training, sideband, registers, resets |
| `doc/design_review.rst` | The review findings DR-1 to DR-18 with their fixes and covering runs |
| `doc/verification.rst` | The reference model and its vectors |
| `doc/integration.rst` | Integration notes for the chip |
| `runs/` | The table of flow runs and the record of each run that decided something |
