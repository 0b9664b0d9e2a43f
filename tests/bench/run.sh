#!/bin/bash
# Build the testbench with the design and run every entry
# Usage: tests/bench/run.sh [plusargs entry ...]
set -u
cd "$(dirname "$0")/../.."
out=${BENCH_OUT:-build/tb/bench}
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
  "+test=rx_reset_at_entry"
  "+test=port_faults"
)

# Then the runs that stand as listed misses
misses=tests/bench/misses
while IFS= read -r entry; do
  runs+=("$entry")
done < <(awk -F ' [|] ' '!/^#/ && NF == 3 { print $1 }' $misses)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Judge a run against a list of misses
# A listed run is a miss only while it fails and every error it counts has the
# listed text, so that the list stays true and hides no other failure.
judge() {
  local entry=$1 log=$2 verdict=$3 list=$4
  local text
  text=$(awk -F ' [|] ' -v entry="$entry" '$1 == entry { print $2 }' "$list")
  if [ -z "$text" ]; then
    echo "$verdict"
    return
  fi
  local errors kind shown listed
  errors=$(sed -n 's/^BENCH FAIL: \([0-9]*\) errors$/\1/p' "$log")
  kind=$(grep -F "of kind \"${text:0:20}...\"" "$log" | awk '{ print $2 }')
  shown=$(grep -c '^ERROR at ' "$log")
  listed=$(grep '^ERROR at ' "$log" | grep -c -F ": $text")
  if [ "$verdict" = FAIL ] && [ -n "$errors" ] && [ "$errors" = "$kind" ] && [ "$shown" -eq "$listed" ]; then
    echo miss
  else
    echo FAIL
  fi
}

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
declare -A raw
# Run one entry and give its raw verdict
run_entry() {
  local entry=$1 log=$2 status last
  timeout 120 $out/obj/Vlphy_tb $entry +period_ns=1 > $log 2>&1
  status=$?
  last=$(grep -v '^- ' $log | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $log; then
    echo pass
  else
    echo FAIL
  fi
}

for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log=$out/$(echo "$name" | tr '=,' '__').log
  begin=$(date +%s.%N)
  verdict=$(run_entry "$entry" $log)
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  total=$(echo "$total + $seconds" | bc)
  raw[$entry]=$verdict
  verdict=$(judge "$entry" $log $verdict $misses)
  [ $verdict = FAIL ] && failed=$((failed + 1))
  printf "bench: %-32s %-4s %6.2f s  %s\n" "$name" "$verdict" "$seconds" "$(grep '^FIGURE' $log | tr '\n' ' ')"
  if [ $verdict = miss ]; then
    echo "bench: MISS $name: $(awk -F ' [|] ' -v entry="$entry" '$1 == entry { print $3 }' $misses)"
  fi
done

# Show that the list of misses rejects a run that passes and a run with another failure
# A planted entry that is no run of the list is run here for the check alone.
planted=tests/cases/bench_planted_misses
while IFS= read -r entry; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log=$out/$(echo "$name" | tr '=,' '__').log
  if [ -z "${raw[$entry]:-}" ]; then
    raw[$entry]=$(run_entry "$entry" $log)
    echo "bench: ran $name for the planted list: ${raw[$entry]}"
  fi
  echo "bench: judging $name against a planted list of misses"
  if [ "$(judge "$entry" $log ${raw[$entry]} $planted)" != FAIL ]; then
    echo "bench: the planted miss of $name was accepted"
    failed=$((failed + 1))
  fi
done < <(awk -F ' [|] ' '!/^#/ && NF == 3 { print $1 }' $planted)
echo "bench: $failed failed, total run time $total s"
[ $failed -eq 0 ]
