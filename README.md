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

FIGURES_TABLE

## What is closed and what is open

STATUS_TEXT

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
