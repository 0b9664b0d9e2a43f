#!/bin/bash
# Bad netlists for the four-state reset check
# Usage: tests/gatesim/bad_case.sh, after tests/gatesim/run.sh has written its netlist, with the same GATE_BUILD
set -u
cd "$(dirname "$0")/../.."
good=${GATE_BUILD:-build/scan/gatesim}
if [ ! -s $good/lphy_top.v ] || [ ! -s $good/cells.v ]; then
  echo "gate xprop bad case: FAIL no good netlist in $good, run tests/gatesim/run.sh first"
  exit 1
fi
models="$good/cells.v tests/xprop/icg_model.v tb/models/fakeregfile_32x46.v tb/models/fakeregfile_64x64.v"

# Expect run.sh to fail on a faulty netlist with the given message
expect_failure() {
  local fault=$1
  local message=$2
  local out=${good}_$fault
  mkdir -p $out
  python3 tests/cases/gatexprop_faults.py $fault $good/lphy_top.v $out/lphy_top.v --models $models || return 1
  echo "gate xprop bad case: running the check on the $fault fault"
  GATE_NETLIST=$out/lphy_top.v GATE_BUILD=$out tests/gatesim/run.sh > $out/check.log 2>&1
  local status=$?
  grep "^unknown\|FAIL" $out/check.log | head -5
  if [ $status -eq 0 ]; then
    echo "gate xprop bad case: the check passed the $fault fault"
    return 1
  fi
  if ! grep -q "$message" $out/check.log; then
    echo "gate xprop bad case: the check failed the $fault fault without reporting: $message"
    return 1
  fi
  echo "gate xprop bad case: the $fault fault failed as expected"
}

# Leave one control flop without its reset value
expect_failure float "^unknown tx_valid" || exit 1

# Keep the sideband domain out of reset
expect_failure sb_reset "^unknown sb_tx_" || exit 1

echo "gate xprop bad case: PASS, every fault failed the check"
