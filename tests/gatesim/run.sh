#!/bin/bash
# Four-state reset check of the netlist
# Usage: tests/gatesim/run.sh, with GATE_ODB=database or GATE_NETLIST=netlist to choose the input
set -u
cd "$(dirname "$0")/../.."
out=${GATE_BUILD:-build/scan/gatesim}
mkdir -p $out
start=$(date +%s)

# Choose the netlist, or write it from the latest database
netlist=${GATE_NETLIST:-}
if [ -z "$netlist" ]; then
  odb=${GATE_ODB:-}
  if [ -z "$odb" ]; then
    odb=build/lphy/10_place.odb
    if [ -f build/lphy/15_finish.odb ]; then
      odb=build/lphy/15_finish.odb
    fi
  fi
  if [ ! -f "$odb" ]; then
    echo "gate xprop: FAIL no database $odb"
    exit 1
  fi
  echo "gate xprop: using database $odb"
  netlist=$out/lphy_top.v
  if ! SCAN_ODB=$odb SCAN_NETLIST=$netlist openroad -no_init -no_splash -exit tests/scan/write_netlist.tcl > $out/netlist.log 2>&1; then
    tail -20 $out/netlist.log
    echo "gate xprop: FAIL writing the netlist"
    exit 1
  fi
  grep "^Wrote\|^Leaving" $out/netlist.log
else
  echo "gate xprop: using netlist $netlist"
fi
if [ ! -s "$netlist" ]; then
  echo "gate xprop: FAIL no netlist $netlist"
  exit 1
fi

# Build the kit cell models from Liberty and gather the bit ports into buses
echo "gate xprop: writing cell models"
if ! SCAN_CELLS=$out/cells.v yosys -q -c tests/scan/cell_models.tcl > $out/cells.log 2>&1; then
  tail -20 $out/cells.log
  echo "gate xprop: FAIL writing cell models"
  exit 1
fi
python3 tests/scan/port_wrapper.py $netlist $out/lphy_top_gates.sv || exit 1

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
