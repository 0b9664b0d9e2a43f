#!/bin/bash
# Build and run the reset and configuration interface tests
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/rstcfg/tests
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

# Run one test and compare its verdict with the expected one
run() {
  local name=$1
  local expect=$2
  shift 2
  echo "[resets] running $name $*"
  vvp -n "$out/${name%%.*}.vvp" "$@" > "$out/$name.log" 2>&1
  cat "$out/$name.log"
  local verdict=FAIL
  if tail -n 3 "$out/$name.log" | grep -q "^\[resets\] PASS"; then
    verdict=PASS
  fi
  if [ "$verdict" != "$expect" ]; then
    echo "[resets] $name gave $verdict, expected $expect"
    status=1
  fi
}

build design rtl/lphy_reset_sync.sv
run design.edges PASS
run design.cfg PASS +cfg

# Show that the checks fail on a bad input
build async_assert tests/cases/reset_sync_async_assert.sv
run async_assert.edges FAIL
run design.ignore_ready FAIL +cfg +ignore_ready

if [ "$status" -ne 0 ]; then
  echo "[resets] FAILED"
else
  echo "[resets] all runs gave the expected verdict"
fi
exit "$status"
