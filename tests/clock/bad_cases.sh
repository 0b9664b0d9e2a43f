#!/bin/sh
# Bad inputs for the clock checks

OPENROAD=${OPENROAD:-openroad}
FLOW_BUILD=${FLOW_BUILD:-build/lphy}
export FLOW_BUILD
LOGS=$FLOW_BUILD/logs
mkdir -p $LOGS

# Write a bad database from its case script in tests/cases
make_case() {
  $OPENROAD -no_init -no_splash -exit tests/cases/$1.tcl > $LOGS/$1.log 2>&1 || {
    tail -5 $LOGS/$1.log
    exit 1
  }
}

# Expect a clock script to fail when the database is missing
expect_missing() {
  CHECK_CLOCK_ODB=$FLOW_BUILD/missing.odb $OPENROAD -no_init -no_splash -exit tests/clock/$1.tcl > $LOGS/$1_missing.log 2>&1
  if [ $? -eq 0 ] || ! grep -q "^FAIL could not run" $LOGS/$1_missing.log; then
    echo "tests/clock/$1.tcl passed without a database"
    exit 1
  fi
}

# Expect the clock check to fail a late macro clock and a skewed clock gate
echo "Running the clock check on a bad clock tree"
make_case bad_clock
CHECK_CLOCK_ODB=$FLOW_BUILD/bad_clock.odb $OPENROAD -no_init -no_splash -exit tests/clock/check_clock.tcl > $LOGS/check_clock_bad.log 2>&1
status=$?
grep "^FAIL" $LOGS/check_clock_bad.log
if [ $status -eq 0 ]; then
  echo "The clock check passed a bad clock tree"
  exit 1
fi
for fault in "clk_core skew" "g_lane_ram\[0\].u_ram.u_macro/rclk is clocked" "over 60 ps on a clock net"; do
  if ! grep -q "^FAIL.*$fault" $LOGS/check_clock_bad.log; then
    echo "The clock check missed: $fault"
    exit 1
  fi
done

expect_missing check_clock

# Expect the stage report to fail a clock path through a logic gate and a missing
# database
echo "Running the clock stage report on a path through a logic gate"
make_case bad_clock_stages
CHECK_CLOCK_ODB=$FLOW_BUILD/bad_clock_stages.odb $OPENROAD -no_init -no_splash -exit tests/clock/clock_stages.tcl > $LOGS/clock_stages_bad.log 2>&1
status=$?
grep "^FAIL" $LOGS/clock_stages_bad.log
if [ $status -eq 0 ] || ! grep -q "^FAIL.*not a clock buffer, inverter or gate" $LOGS/clock_stages_bad.log; then
  echo "The stage report passed a clock path through a logic gate"
  exit 1
fi
expect_missing clock_stages

# Expect the trunk check to fail an unrouted trunk and a trunk on M4 and M5, and to
# pass one on M6 and M7
echo "Running the trunk check on an unrouted and a low trunk"
CHECK_TRUNK_ODB=$FLOW_BUILD/11_cts.odb $OPENROAD -no_init -no_splash -exit tests/clock/check_trunk.tcl > $LOGS/check_trunk_unrouted.log 2>&1
if [ $? -eq 0 ] || ! grep -q "^FAIL could not run" $LOGS/check_trunk_unrouted.log; then
  echo "The trunk check passed an unrouted trunk"
  exit 1
fi
make_case trunk_wires
CHECK_TRUNK_ODB=$FLOW_BUILD/trunk_lower.odb $OPENROAD -no_init -no_splash -exit tests/clock/check_trunk.tcl > $LOGS/check_trunk_lower.log 2>&1
status=$?
grep "^FAIL" $LOGS/check_trunk_lower.log
if [ $status -eq 0 ]; then
  echo "The trunk check passed a trunk on M4 and M5"
  exit 1
fi
CHECK_TRUNK_ODB=$FLOW_BUILD/trunk_upper.odb $OPENROAD -no_init -no_splash -exit tests/clock/check_trunk.tcl > $LOGS/check_trunk_upper.log 2>&1 || {
  grep "^FAIL" $LOGS/check_trunk_upper.log
  echo "The trunk check failed a trunk on M6 and M7"
  exit 1
}
echo "Every bad case failed its check"
