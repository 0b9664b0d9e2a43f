# Hornero-LPHY

Hornero-LPHY is the logical PHY of one x32 Advanced-package UCIe module, built
for automotive grade on ASAP7 at 1.0 GHz. It moves 256-byte flits between the
die-to-die adapter on the north edge (RDI, 512 bits a cycle) and the
electrical PHY on the south edge (34 physical lanes each way, 16 bits a lane a
cycle), runs the sideband, trains the link and holds the PHY's registers. The
block is one flat level, `lphy` (top module `lphy_top`), with about 52,000
placed instances and 15 register-file macros.

![Placed layout](runs/lphy_place.png)

## Status

The RTL at the head of this branch carries the fixes of the second plan
review (DR-13 to DR-18, commit 2100ba1). Placement figures come from run
place-rxmirror, the bench, coverage and mutant figures from run bench-c480896
(the bench that follows those fixes, on the current RTL), and the clock tree and
global route figures from development runs cts-3ea9374 and route-dev on the
placement of 3ea9374 (all in `runs/runs.rst`). Placed timing uses ideal clocks
at the SS corner with the derates for OCV and aging, the setup uncertainty,
scan flops and clock gates. The macros' timing rests on their typical-only
views, so every slack that involves a macro is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Transmit throughput (`bench_tx_gbps`) | at least 512 Gb/s | 512 | bench-c480896, `test=workload` |
| Receive throughput (`bench_rx_gbps`) | at least 512 Gb/s | 512 | bench-c480896, `test=workload` |
| Transmit latency, x32 / x16 | at most 5 cycles | 4 / 5 | bench-c480896, `test=workload`, `test=degrade` |
| Receive latency, x32 / x16 | at most 5 cycles | 4 / 5 | bench-c480896, `test=workload`, `test=degrade` |
| Bench runs passing | all 10, under 40 s together | 10 of 10; 41 to 55 s together (over the aim) | bench-c480896 |
| Coverage, lines / branches | at least 90% / 90% | 99.81% / 99.11% | bench-c480896 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 25 (one short, `signoff/pending`) / 18 | bench-c480896 |
| Placed WNS `clk_core` | -50 ps or better | +80.1 ps (estimate) | place-rxmirror |
| Placed WNS `clk_rx` | -50 ps or better | +145.7 ps (estimate) | place-rxmirror |
| Placed WNS `clk_sb` | not negative | +2723 ps | place-rxmirror |
| Synthesized cells | about 35,000 (estimate) | 43,547 with 9,258 flops | place-rxmirror |
| Placed instances | about 50,000 (estimate) | 54,101 at `COMPARE_LANES` 17 | place-rxmirror |
| `COMPARE_LANES` | 17 to 34 | 17 (54,720 instances at 34 on earlier RTL) | `runs/compare_lanes.rst` |
| Starting utilization | 52% | 52.0%, core 194.0 x 97.2 um | place-rxmirror |
| Macro pins facing their read capture registers | at least 90% each | 14 of 15 macros; the third receive-queue macro 82.5% (listed miss, `tests/flow/misses`) | place-rxmirror |
| Scan chains | 16, 13 / 2 / 1 by domain | 16, longest 620 flops; every chain shifts in the netlist simulation | place-2100ba1, `make scan-sim` |
| `clk_core` insertion / skew | 350 ps / 80 ps | 339.1 ps / 80.2 ps (skew missed by 0.2 ps, estimate) | cts-3ea9374 |
| Macro clocks early (DR-7) | 20 to 30 ps | all 30 pins 12.4 to 31.6 ps early, 19 inside 20 to 30 ps | cts-3ea9374 |
| Timing after the tree, setup / hold | not negative | +52.9 / +2.87 ps `clk_core`, +24.9 / +2.85 ps `clk_rx` (estimate) | cts-3ea9374 |
| Global route overflow | none | none; setup +14.0 / +10.5 ps, hold met (estimate) | route-dev |
| Trunk on M6 and M7 | at least 90% | not measured (no routed design yet) | |
| SLVT share | at most 28% | 0% (LVT only) | place-rxmirror |
| Constraints and taps (`signoff --early`) | pass | sdc, constrained, exceptions, placement pass in both modes | ci-3d877fa |
| Static IR drop | 2.5% a rail | not run | |
| Sign-off timing, SS / TT / FF | no negative slack | not run | |
| DRC, LVS | clean | not run | |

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
  receive, sideband, training and the reset-edge test), and the four-state
  reset check (DR-3) on the RTL and on the placed netlist, which CI runs.
- The second plan review (DR-13 to DR-18): each case was shown by a unit test
  or the model on the design as it stood, and the five that failed are fixed
  (DR-15 was already handled). The top-level bench follows the new rules and
  has a directed case for each.
- Constraints for `func` and `shift`, the flow from synthesis through
  placement with scan stitching, the bump map (DR-9) and the scan shift
  simulation of all 16 chains on the placed netlist, which CI runs.

Open:

- Mutants: 25 of 30 are caught on the current RTL, one short of the bar
  (control logic 18 of 20 passes); the survivors are listed in
  `signoff/pending`. CI runs lock, design and bench only; `make
  bench-quality` runs coverage and mutants (about 50 minutes on six cores).
  The ten bench runs take 41 to 55 s together, over the 40 s aim.
- The clock tree stage misses the `clk_core` skew limit by 0.2 ps (80.2 ps
  at SS with the derates, placement parasitics), puts 11 of the 30 macro
  clock pins between 12 and 20 ps early, short of the DR-7 window, and its
  hold repair adds 4,764 buffers. It has not run on the current placement.
- Detailed routing has not finished: the first attempt left 25,287
  violations after its first pass. The ECO, finish and GDS stages, the
  trunk-layer check, IR drop with the bump map, full sign-off in both modes
  and every hand-off view are not run, and RTL freeze is not declared.
- The third receive-queue macro has 82.5% of its read capture registers on
  its pin side against the 90% floorplan target (listed miss).
- The design is 8.2% above the 50,000-instance estimate at the lowest
  `COMPARE_LANES` (17); no function was cut to reach the estimate.
- The plan puts the scan pins on the west edge, which abuts the next copy of
  the block on the die; reaching them needs a decision at chip level.
- Only LVT cells are used so far; the SLVT share is 0%.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | Everything CI runs (the test command of `.ci/run`): model self-test and vector check, the four-state reset check, `signoff run signoff/lphy.toml --only lock,design,bench`, the flow through placement, `signoff run --early` on the placed database, the floorplan, scan and bump-map checks with their bad inputs, and the scan shift and four-state simulations of the placed netlist |
| `make sim RUNS="+test=workload"` | Builds the top-level bench with Verilator and runs the named entries |
| `make units` | Unit tests of the transmit path, receive path, sideband, training and reset edges |
| `make bench-quality` | `signoff` coverage and mutants of the bench (outside CI) |
| `make model` | The Murphi model of the sideband message protocol (outside CI; needs the Debian package `rumur`) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | Flow stages; each stage reruns only when the content of its inputs changes |
| `make picture` | The layout picture above, from the placement stage |
| `make scan-sim`, `make gate-xprop` | Scan shift through all 16 chains and the four-state reset check, on the placed netlist |
| `make bumps` | Writes the bump feed points for IR drop from the power grid into `signoff/lphy.bumps.toml` |
| `make signoff` | Rebuilds the layout to GDS, runs the own clock, trunk, layout, scan and four-state checks on it, then every `signoff` check (not yet run to the end, see the status table) |

The project needs these tools on the path: `signoff` (the sign-off command of
the machine, which judges every check of the project), Yosys, OpenROAD,
Verilator, Icarus Verilog, KLayout's Python module, ImageMagick's `convert`
(for the picture), Python 3 and, for `make model`, rumur. The ASAP7 platform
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
