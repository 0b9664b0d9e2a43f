#!/bin/sh
# Build and check the Murphi model of the training protocol
set -eu

here=$(cd "$(dirname "$0")" && pwd)
model=${1:-$here/training.m}
out=${MODEL_OUT:-$here/../../build/train/murphi}
limit=${MODEL_TIME_LIMIT:-240}
threads=${MODEL_THREADS:-2}
mkdir -p "$out"
failed=0

# Write one configuration: name, then constant settings such as PM_BUDGET=1
configure() {
  name=$1
  shift
  cp "$model" "$out/$name.m"
  for setting in "$@"; do
    constant=${setting%=*}
    value=${setting#*=}
    sed -i "s/^  $constant: [0-9]*;/  $constant: $value;/" "$out/$name.m"
    # Drop the covers of a budget that this configuration leaves at 0
    if [ "$value" -eq 0 ]; then
      sed -i "/-- needs $constant\$/d" "$out/$name.m"
    fi
  done
  # Keep the state set unpacked and sized for the largest configuration up front,
  # because packing and regrowing it slow the check and every configuration fits
  rumur --threads "$threads" --deadlock-detection stuck --pack-state off --set-capacity 268435456 \
    --output "$out/$name.c" "$out/$name.m"
  gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
}

# Run one configuration, status in $status
verify() {
  status=0
  timeout "$limit" "$out/$1" > "$out/$1.log" 2>&1 || status=$?
  grep -E 'cover .* hit|error\(s\) found|No error found|states, .* rules fired' "$out/$1.log" | sort -u
}

# Check one configuration that must pass
check() {
  echo "model: configuration $*"
  configure "$@"
  verify "$1"
  if [ "$status" -eq 124 ]; then
    echo "model: $1 FAIL, no result within ${limit} s"
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q "No error found" "$out/$1.log"; then
    grep -E -A 3 'error trace for|violated|deadlock' "$out/$1.log" | grep -v -E '^(--|Startstate)' | head -n 4 || true
    echo "model: $1 FAIL, see $out/$1.log"
    failed=1
  else
    echo "model: $1 PASS"
  fi
}

# Check that a configuration of the earlier design deadlocks, so that the
# deadlock check is seen to work
check_deadlock() {
  echo "model: configuration $* (must deadlock)"
  configure "$@"
  verify "$1"
  if grep -q "deadlock" "$out/$1.log"; then
    echo "model: $1 deadlocks as expected"
  else
    echo "model: $1 FAIL, no deadlock found"
    failed=1
  fi
}

check power PM_BUDGET=1 TIMEOUT_BUDGET=0 READ_LIMIT=0
check error PM_BUDGET=0 TIMEOUT_BUDGET=1 READ_LIMIT=0
check registers PM_BUDGET=0 TIMEOUT_BUDGET=0 RESET_BUDGET=0 RETRAIN_BUDGET=0 QUEUE_DEPTH=1 LANEID=0
check_deadlock one_ring PM_BUDGET=0 TIMEOUT_BUDGET=0 RESET_BUDGET=0 RETRAIN_BUDGET=0 QUEUE_DEPTH=1 LANEID=0 ONE_RING=1

if [ "$failed" -ne 0 ]; then
  echo "model: FAIL"
  exit 1
fi
echo "model: PASS"
