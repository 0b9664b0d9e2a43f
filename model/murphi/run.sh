#!/bin/sh
# Build and check the Murphi model of the training protocol
set -eu

here=$(cd "$(dirname "$0")" && pwd)
model=${1:-$here/training.m}
out=${MODEL_OUT:-$here/../../build/train/murphi}
limit=${MODEL_TIME_LIMIT:-240}
mkdir -p "$out"
failed=0

# Check one configuration: name, power budget, timeout budget
check() {
  name=$1
  echo "model: configuration $name (PM_BUDGET $2, TIMEOUT_BUDGET $3)"
  sed -e "s/^  PM_BUDGET: [0-9]*;/  PM_BUDGET: $2;/" \
      -e "s/^  TIMEOUT_BUDGET: [0-9]*;/  TIMEOUT_BUDGET: $3;/" \
      "$model" > "$out/$name.m"

  # Drop the covers of a budget that this configuration leaves at 0
  [ "$2" -eq 0 ] && sed -i '/-- needs PM_BUDGET/d' "$out/$name.m"
  [ "$3" -eq 0 ] && sed -i '/-- needs TIMEOUT_BUDGET/d' "$out/$name.m"

  rumur --threads 2 --deadlock-detection stuck --output "$out/$name.c" "$out/$name.m"
  gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  status=0
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  grep -E 'cover .* hit|error\(s\) found|No error found|states, .* rules fired' "$out/$name.log" | sort -u
  if [ "$status" -eq 124 ]; then
    echo "model: $name FAIL, no result within ${limit} s"
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
    grep -E -A 3 'error trace for|violated' "$out/$name.log" | grep -v -E '^(--|Startstate)' | head -n 4 || true
    echo "model: $name FAIL, see $out/$name.log"
    failed=1
  else
    echo "model: $name PASS"
  fi
}

check power 1 0
check error 0 1

if [ "$failed" -ne 0 ]; then
  echo "model: FAIL"
  exit 1
fi
echo "model: PASS"
