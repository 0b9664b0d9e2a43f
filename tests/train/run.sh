#!/bin/sh
# Build and run the training unit tests
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${TRAIN_OUT:-$root/build/train/tb}
mkdir -p "$out"

# Build once
echo "train: building testbench"
verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
  --top-module tb_train -Mdir "$out/obj" -o tb_train \
  "$root/rtl/lphy_pkg.sv" \
  "$root/rtl/lphy_train_reversal.sv" \
  "$root/rtl/lphy_train_map.sv" \
  "$root/rtl/lphy_train_timer.sv" \
  "$root/rtl/lphy_train.sv" \
  "$root/tests/train/tb_train.sv" > "$out/build.log" 2>&1 || {
  tail -n 30 "$out/build.log"
  echo "train: FAIL, build"
  exit 1
}

# Run every test
tests=${TESTS:-"bring_up reversal_repair degrade force_x16 no_half rx_ready_late timeout
  l1 l1_meets_l2 l2 rx_reset_retrain retrain_meets_pm sideband_restart unexpected step_back_to_back
  linkinit_split status_first_training linkinit_timeout pm_collision_l1 pm_collision_l2"}
failed=0
for test in $tests; do
  if "$out/obj/tb_train" +test="$test" > "$out/$test.log" 2>&1 && grep -q "^PASS" "$out/$test.log"; then
    grep "^PASS" "$out/$test.log"
  else
    grep -E "^FAIL" "$out/$test.log" | head -n 5 || true
    echo "FAIL $test, see $out/$test.log"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "train: $failed tests failed"
  exit 1
fi
echo "train: all tests passed"
