#!/bin/bash
# Build and run the reset and configuration interface tests
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${RESETS_OUT:-$root/build/rstcfg/tests}
mkdir -p "$out"
cd "$root"

design=(rtl/lphy_pkg.sv $(ls rtl/*.sv | grep -v -e lphy_pkg.sv -e lphy_reset_sync.sv))
models=(tb/models/fakeregfile_32x46.v tb/models/fakeregfile_64x64.v tests/xprop/icg_model.v)
status=0

# Compile one build with the given reset synchronizer
build() {
  local name=$1
  local reset_sync=$2
  echo "[resets] building $name"
  if ! iverilog -g2012 -o "$out/$name.vvp" -s tb_resets "${design[@]}" "$reset_sync" "${models[@]}" \
      tests/resets/tb_resets.sv > "$out/$name.build.log" 2>&1; then
    grep -v "sorry: constant selects" "$out/$name.build.log"
    echo "[resets] build $name failed"
    exit 1
  fi
}

# Judge one run against its expected verdict and a list of misses
# A listed run is taken as a miss only while it fails, and only with the listed
# failure, so that the list stays true and hides no other failure.
judge() {
  local name=$1
  local expect=$2
  local list=$3
  local log=$out/$name.log
  if [ ! -r "$list" ]; then
    echo "[resets] cannot read the list of misses $list"
    return 1
  fi

  # Read the verdict, which a run that did not finish lacks
  local verdict="no verdict"
  if tail -n 3 "$log" | grep -q "^\[resets\] PASS"; then
    verdict=PASS
  elif tail -n 3 "$log" | grep -q "^\[resets\] FAIL, "; then
    verdict=FAIL
  fi

  # Compare an unlisted run with its expected verdict
  local text reason
  text=$(awk -F ' [|] ' -v name="$name" '$1 == name { print $2 }' "$list")
  reason=$(awk -F ' [|] ' -v name="$name" '$1 == name { print $3 }' "$list")
  if [ -z "$text" ]; then
    if [ "$verdict" != "$expect" ]; then
      echo "[resets] $name gave $verdict, expected $expect"
      return 1
    fi
    return 0
  fi

  # Check a listed run against its miss
  if [ "$verdict" = PASS ]; then
    echo "[resets] $name passes but is listed as a miss"
    return 1
  fi
  local failures listed
  failures=$(grep -c "^\[resets\] FAIL at " "$log")
  listed=$(grep "^\[resets\] FAIL at " "$log" | grep -c -F ": $text")
  if [ "$failures" -eq 0 ] || [ "$failures" -ne "$listed" ]; then
    echo "[resets] $name failed other than its listed miss"
    return 1
  fi
  echo "[resets] MISS $name: $reason"
  return 0
}

# Run one test and judge it
run() {
  local name=$1
  local expect=$2
  shift 2
  echo "[resets] running $name $*"
  vvp -n "$out/${name%%.*}.vvp" "$@" > "$out/$name.log" 2>&1
  cat "$out/$name.log"
  judge "$name" "$expect" tests/resets/misses || status=1
}

build design rtl/lphy_reset_sync.sv
run design.edges PASS
run design.cfg PASS +cfg
run design.stopped_clock PASS +stopped_clock

# Show that the checks fail on a bad input
build async_assert tests/cases/reset_sync_async_assert.sv
run async_assert.edges FAIL
run design.ignore_ready FAIL +cfg +ignore_ready

# Tie the status of the synchronizer to released
sed 's/^\( *assign rst_async_n = test_mode ? rst_in_n : \)stage_status;/\11'"'"'b1;/' rtl/lphy_reset_sync.sv \
  > "$out/reset_sync_status_released.sv"
if cmp -s rtl/lphy_reset_sync.sv "$out/reset_sync_status_released.sv"; then
  echo "[resets] cannot tie the status to released in rtl/lphy_reset_sync.sv"
  exit 1
fi
build status_released "$out/reset_sync_status_released.sv"
run status_released.stopped_clock FAIL +stopped_clock
if ! grep -q -F ": status released before the synchronized reset" "$out/status_released.stopped_clock.log"; then
  echo "[resets] the stopped clock test missed a status that always reads released"
  status=1
fi

# Show that the list of misses rejects a passing run and another failure
for name in design.edges status_released.stopped_clock; do
  echo "[resets] judging $name against a planted list of misses"
  if judge "$name" PASS tests/cases/resets_planted_misses; then
    echo "[resets] the planted miss of $name was accepted"
    status=1
  fi
done

if [ "$status" -ne 0 ]; then
  echo "[resets] FAILED"
else
  echo "[resets] all runs gave the expected verdict"
fi
exit "$status"
