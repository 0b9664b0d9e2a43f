#!/bin/bash
# Scan shift simulation of the netlist
# Usage: tests/scan/run.sh, with SCAN_ODB=database or SCAN_NETLIST=netlist to choose the input
set -u
cd "$(dirname "$0")/../.."
out=${SCAN_BUILD:-build/scan}
mkdir -p $out
start=$(date +%s)

# Choose the netlist, or write it from the latest database
netlist=${SCAN_NETLIST:-}
if [ -z "$netlist" ]; then
  odb=${SCAN_ODB:-}
  if [ -z "$odb" ]; then
    odb=build/lphy/10_place.odb
    if [ -f build/lphy/15_finish.odb ]; then
      odb=build/lphy/15_finish.odb
    fi
  fi
  if [ ! -f "$odb" ]; then
    echo "scan: FAIL no database $odb"
    exit 1
  fi
  echo "scan: using database $odb"
  netlist=$out/lphy_top.v
  if ! SCAN_ODB=$odb SCAN_NETLIST=$netlist openroad -no_init -no_splash -exit tests/scan/write_netlist.tcl > $out/netlist.log 2>&1; then
    tail -20 $out/netlist.log
    echo "scan: FAIL writing the netlist"
    exit 1
  fi
  grep "^Wrote\|^Leaving" $out/netlist.log
else
  echo "scan: using netlist $netlist"
fi
if [ ! -s "$netlist" ]; then
  echo "scan: FAIL no netlist $netlist"
  exit 1
fi

# Build the kit cell models from Liberty
echo "scan: writing cell models"
if ! SCAN_CELLS=$out/cells.v yosys -q -c tests/scan/cell_models.tcl > $out/cells.log 2>&1; then
  tail -20 $out/cells.log
  echo "scan: FAIL writing cell models"
  exit 1
fi
models="$out/cells.v tests/xprop/icg_model.v tb/models/fakeregfile_32x46.v tb/models/fakeregfile_64x64.v"

# Gather the bit ports into buses and trace the chains
python3 tests/scan/port_wrapper.py $netlist $out/lphy_top_gates.sv || exit 1
if ! python3 tests/scan/trace_chains.py $netlist --models $models --table $out/chains.txt --plusargs $out/chains.args; then
  echo "scan: FAIL the chains are broken"
  exit 1
fi

# Build the simulation with Verilator, compiling without optimization to save time
echo "scan: building the simulation"
rm -rf $out/obj
if ! verilator --binary --timing -j 4 --top-module scan_tb -Wno-fatal -Wno-lint -Wno-style \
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
