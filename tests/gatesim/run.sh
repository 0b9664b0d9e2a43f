#!/bin/bash
# Four-state reset check of the netlist
# Usage: tests/gatesim/run.sh [prepare], with GATE_ODB=database or GATE_NETLIST=netlist to choose the input
set -u
cd "$(dirname "$0")/../.."
out=${GATE_BUILD:-build/scan/gatesim}
mkdir -p $out
start=$(date +%s)

label="gate xprop"
netlist=${GATE_NETLIST:-}
odb=${GATE_ODB:-}
source tests/scan/prepare.sh
python3 tests/scan/port_wrapper.py $netlist $out/lphy_top_gates.sv || exit 1

# Stop after the netlist and cell models when only those are wanted
if [ "${1:-}" = "prepare" ]; then
  echo "gate xprop: netlist and cell models written to $out"
  exit 0
fi

# Compile the RTL check's testbench around the netlist with Icarus
echo "gate xprop: compiling"
files="$out/cells.v tests/xprop/icg_model.v tb/models/fakeregfile_32x46.v tb/models/fakeregfile_64x64.v"
files="$files $netlist $out/lphy_top_gates.sv tests/xprop/xprop_tb.sv"
if ! iverilog -g2012 -o $out/xprop.vvp -s xprop_tb -DXPROP_TOP=lphy_top_gates $files > $out/compile.log 2>&1; then
  head -20 $out/compile.log
  echo "gate xprop: FAIL compiling"
  exit 1
fi

# Simulate with scan_en and test_mode at 0 and judge by the last line
echo "gate xprop: simulating"
vvp -n $out/xprop.vvp > $out/run.log 2>&1
status=$?
cat $out/run.log
echo "gate xprop: $(( $(date +%s) - start )) s"
if [ $status -ne 0 ] || ! tail -n 5 $out/run.log | grep -q "^XPROP PASS"; then
  echo "gate xprop: FAIL"
  exit 1
fi
echo "gate xprop: PASS"
