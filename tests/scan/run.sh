#!/bin/bash
# Scan shift simulation of the netlist
# Usage: tests/scan/run.sh [prepare], with SCAN_ODB=database or SCAN_NETLIST=netlist to choose the input
set -u
cd "$(dirname "$0")/../.."
out=${SCAN_BUILD:-build/scan}
mkdir -p $out
start=$(date +%s)

label="scan"
netlist=${SCAN_NETLIST:-}
odb=${SCAN_ODB:-}
source tests/scan/prepare.sh
models="$out/cells.v tests/xprop/icg_model.v tb/models/fakeregfile_32x46.v tb/models/fakeregfile_64x64.v"

# Gather the bit ports into buses and trace the chains
python3 tests/scan/port_wrapper.py $netlist $out/lphy_top_gates.sv || exit 1
if ! python3 tests/scan/trace_chains.py $netlist --models $models --table $out/chains.txt --plusargs $out/chains.args; then
  echo "scan: FAIL the chains are broken"
  exit 1
fi

# Stop after the netlist and its chain table when only those are wanted
if [ "${1:-}" = "prepare" ]; then
  echo "scan: netlist and chain table written to $out"
  exit 0
fi

# Build the simulation with Verilator, compiling without optimization to save time
echo "scan: building the simulation"
rm -rf $out/obj
if ! verilator --binary --timing -j ${SCAN_JOBS:-4} --top-module scan_tb -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Mdir $out/obj -o scan_sim $models $netlist $out/lphy_top_gates.sv tests/scan/scan_tb.sv > $out/build.log 2>&1; then
  grep "%Error" $out/build.log | head -20
  echo "scan: FAIL building the simulation"
  exit 1
fi

# Shift from a random start and judge by the last line
echo "scan: simulating"
$out/obj/scan_sim $(cat $out/chains.args) +verilator+rand+reset+2 +verilator+seed+1 > $out/sim.log 2>&1
status=$?
grep "^scan\|^SCAN" $out/sim.log
echo "scan: $(( $(date +%s) - start )) s"
if [ $status -ne 0 ] || ! tail -n 5 $out/sim.log | grep -q "^SCAN PASS"; then
  echo "scan: FAIL"
  exit 1
fi
echo "scan: PASS"
