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

Placement figures come from run place-linkinit and the `signoff --early` row
from run ci-3d877fa (both in `runs/runs.rst`); bench figures come from
`signoff run signoff/lphy.toml --only lock,design,bench` on the commit that
carries this README. Placed timing uses ideal clocks at the SS corner with the
derates for OCV and aging, the setup uncertainty, scan flops and clock gates.
The macros' timing rests on their typical-only views, so every slack that
involves a macro is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Transmit throughput (`bench_tx_gbps`) | at least 512 Gb/s | 512 | bench `test=workload` |
| Receive throughput (`bench_rx_gbps`) | at least 512 Gb/s | 512 | bench `test=workload` |
| Transmit latency, x32 / x16 | at most 5 cycles | 4 / 5 | bench `test=workload`, `test=degrade` |
| Receive latency, x32 / x16 | at most 5 cycles | 4 / 5 | bench `test=workload`, `test=degrade` |
| Bench runs passing | all 10 | 9 (`test=resets` open, see `signoff/pending`) | `signoff --only lock,design,bench` |
| Placed WNS `clk_core` | -50 ps or better | +107.4 ps (estimate) | place-linkinit |
| Placed WNS `clk_rx` | -50 ps or better | +40.6 ps (estimate) | place-linkinit |
| Placed WNS `clk_sb` | not negative | +2726 ps | place-linkinit |
| Synthesized cells | about 35,000 (estimate) | 41,863 with 8,821 flops | place-linkinit |
| Placed instances | about 50,000 (estimate) | 51,763 at `COMPARE_LANES` 17 | place-linkinit |
| `COMPARE_LANES` | 17 to 34 | 17 (54,720 instances at 34) | `runs/compare_lanes.rst` |
| Starting utilization | 52% | 52.0%, core 191.8 x 95.6 um | place-linkinit |
| Scan chains | 16, 13 / 2 / 1 by domain | 16, longest 592 flops | place-linkinit |
| SLVT share | at most 28% | 0% (LVT only so far) | place-linkinit |
| Constraints and taps (`signoff --early`) | pass | sdc, constrained, exceptions, placement pass in both modes | ci-3d877fa |
| `clk_core` insertion / skew | 350 ps / 80 ps | not run (no clock tree yet) | |
| Trunk on M6 and M7 | at least 90% | not run | |
| Static IR drop | 2.5% a rail | not run | |
| Sign-off timing, SS / TT / FF | no negative slack | not run | |
| DRC, LVS | clean | not run | |

## What is closed and what is open

Closed:

- The specification (`doc/interface.rst` with its training, sideband and
  register sections), the plan with its derivations (`doc/plan.rst`), the
  review table (`doc/design_review.rst`) and integration notes.
- The Murphi model of the sideband message protocol between two dies, with
  training, L1, L2, retrain, both queues, credits and a one-domain reset
  (`make model`, about two minutes). Its findings are in the training section
  and are bench cases.
- The reference model of the data path and its committed vectors, checked in
  CI.
- Full-size RTL of every unit, with unit tests under `tests/`, and the
  four-state reset check (DR-3), which CI runs.
- Constraints for `func` and `shift`, and the flow from synthesis through
  placement with scan stitching, which CI runs. The placed design meets the
  placed timing target on both 1 GHz clocks, and `signoff --early` passes
  its constraint and tap checks in both modes.

Open:

- Bench runs that fail are listed with their cause in `signoff/pending`.
  Mutants are not yet drawn because the bench does not pass every run, and
  coverage is not yet measured.
- The design is about 4% above the 50,000-instance estimate at the lowest
  `COMPARE_LANES` (17); no function was cut to reach the estimate.
- Clock tree synthesis, routing, GDS, sign-off timing at SS, TT and FF, IR
  drop with the bump map (DR-9), the early macro clocks (DR-7), clock skew
  (DR-8), the trunk-layer check and every hand-off view are not run yet.
- The plan puts the scan pins on the west edge, which abuts the next copy of
  the block on the die; reaching them needs a decision at chip level.
- Only LVT cells are used so far; the SLVT share is 0%.
- The training state machine has no time-out while a die in Active waits for
  the response to its own LINKINIT.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | Everything CI runs (the test command of `.ci/run`): model self-test and vector check, the four-state reset check, `signoff run signoff/lphy.toml --only lock,design,bench`, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan check with its bad inputs |
| `make sim RUNS="+test=workload"` | Builds the top-level bench with Verilator and runs the named entries |
| `make units` | Unit tests of the transmit path, receive path and sideband |
| `make model` | The Murphi model of the sideband message protocol (outside CI; needs the Debian package `rumur`) |
| `make synth`, `make floorplan`, `make place` | Flow stages; each stage reruns only when the content of its inputs changes |
| `make picture` | The layout picture above, from the placement stage |
| `make signoff` | The full sign-off run |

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
| `doc/design_review.rst` | The review findings DR-1 to DR-12 with their fixes and covering runs |
| `doc/verification.rst` | The reference model and its vectors |
| `doc/integration.rst` | Integration notes for the chip |
| `runs/` | The table of flow runs and the record of each run that decided something |
