#!/bin/bash
# Four-state reset check of lphy_top
# Usage: tests/xprop/run.sh [extra source file] [top module]
set -u
cd "$(dirname "$0")/../.."
extra=${1:-}
top=${2:-lphy_top}
out=build/tb/xprop
mkdir -p $out

# Gather the design files, package first
files="rtl/lphy_pkg.sv $(ls rtl/*.sv | grep -v lphy_pkg.sv) tb/models/fakeregfile_32x46.v tb/models/fakeregfile_64x64.v"
files="$files tests/xprop/icg_model.v tests/xprop/xprop_tb.sv $extra"

# Compile with Icarus
echo "xprop: compiling $top"
if ! iverilog -g2012 -o $out/xprop.vvp -s xprop_tb -DXPROP_TOP=$top $files > $out/compile.log 2>&1; then
  cat $out/compile.log
  echo "xprop: compile failed"
  exit 1
fi

# Simulate and judge by the last line
echo "xprop: simulating"
vvp -n $out/xprop.vvp > $out/run.log 2>&1
status=$?
cat $out/run.log
if [ $status -ne 0 ] || ! tail -n 5 $out/run.log | grep -q "^XPROP PASS"; then
  echo "xprop: FAIL"
  exit 1
fi
echo "xprop: PASS"
