#!/bin/bash
# Build the testbench with the design and run every entry
# Usage: tests/bench/run.sh [plusargs entry ...]
set -u
cd "$(dirname "$0")/../.."
out=build/tb/bench
mkdir -p $out

# Runs as listed for sign-off
runs=(
  "+test=workload"
  "+test=repair"
  "+test=degrade"
  "+test=resets"
  "+test=bursts +rx_ppm=5000"
  "+test=bursts +rx_ppm=-5000"
  "+test=registers"
  "+test=sideband"
  "+test=power"
  "+test=errors"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Gather the files, design first
design="rtl/lphy_pkg.sv $(ls rtl/*.sv | grep -v lphy_pkg.sv) tb/models/fakeregfile_32x46.v tb/models/fakeregfile_64x64.v"
bench="tb/lphy_tb_pkg.sv tb/lphy_tb_lane_tx.sv tb/lphy_tb_lane_rx.sv tb/lphy_tb_package.sv tb/lphy_tb_sideband.sv tb/lphy_tb_partner.sv tb/lphy_tb_adapter.sv tb/lphy_tb.sv"

# Build with Verilator
echo "bench: building"
start=$(date +%s)
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module lphy_tb \
    --Mdir $out/obj $design $bench tests/xprop/icg_model.v > $out/build.log 2>&1; then
  grep -m 20 -i "error" $out/build.log
  echo "bench: build failed"
  exit 1
fi
echo "bench: built in $(( $(date +%s) - start )) s"

# Run each entry with the core period appended
failed=0
total=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log=$out/$(echo "$name" | tr '=,' '__').log
  begin=$(date +%s.%N)
  timeout 120 $out/obj/Vlphy_tb $entry +period_ns=1 > $log 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' $log | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $log; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf "bench: %-32s %-4s %6.2f s  %s\n" "$name" "$verdict" "$seconds" "$(grep '^FIGURE' $log | tr '\n' ' ')"
done
echo "bench: $failed failed, total run time $total s"
[ $failed -eq 0 ]
