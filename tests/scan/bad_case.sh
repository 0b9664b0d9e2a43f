#!/bin/bash
# Bad netlists for the scan shift simulation
# Usage: tests/scan/bad_case.sh, after tests/scan/run.sh has written its netlist, with the same SCAN_BUILD
set -u
cd "$(dirname "$0")/../.."
good=${SCAN_BUILD:-build/scan}
if [ ! -s $good/lphy_top.v ] || [ ! -s $good/chains.txt ]; then
  echo "scan bad case: FAIL no good netlist in $good, run tests/scan/run.sh first"
  exit 1
fi

# Expect run.sh to fail on a faulty netlist with the given message
expect_failure() {
  local fault=$1
  local message=$2
  local out=$good/bad_$fault
  mkdir -p $out
  python3 tests/cases/scan_faults.py $fault $good/lphy_top.v $good/chains.txt $out/lphy_top.v || return 1
  echo "scan bad case: running the check on the $fault fault"
  SCAN_NETLIST=$out/lphy_top.v SCAN_BUILD=$out tests/scan/run.sh > $out/check.log 2>&1
  local status=$?
  grep "FAIL" $out/check.log | head -5
  if [ $status -eq 0 ]; then
    echo "scan bad case: the check passed the $fault fault"
    return 1
  fi
  if ! grep -q "$message" $out/check.log; then
    echo "scan bad case: the check failed the $fault fault without reporting: $message"
    return 1
  fi
  echo "scan bad case: the $fault fault failed as expected"
}

# Swap two chains' outputs, which the trace finds
expect_failure swap "chain 3 ends on scan_out\[4\] instead of scan_out\[3\]" || exit 1

# Clock one flop from another domain, which the trace finds
expect_failure clock "chain 6 mixes domains" || exit 1

# Tie one scan enable low, which only the simulation finds
expect_failure enable "scan: chain 5 on clk_core.*: FAIL" || exit 1

echo "scan bad case: PASS, every fault failed the check"
