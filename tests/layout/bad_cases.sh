#!/bin/sh
# Bad inputs for the layout check

OPENROAD=${OPENROAD:-openroad}
FLOW_BUILD=${FLOW_BUILD:-build/lphy}
GOOD_ODB=${GOOD_ODB:-$FLOW_BUILD/final.odb}
export FLOW_BUILD GOOD_ODB
LOGS=$FLOW_BUILD/logs
mkdir -p $LOGS

# Expect the check to fail when its database is missing
echo "Running the layout check on a missing database"
if LAYOUT_ODB=$FLOW_BUILD/missing.odb $OPENROAD -no_init -no_splash -exit tests/layout/check_layout.tcl > $LOGS/check_layout_missing.log 2>&1; then
  echo "The layout check passed without a database"
  exit 1
fi

# Make a bad layout from the final one
echo "Making a bad layout from $GOOD_ODB"
$OPENROAD -no_init -no_splash -exit tests/cases/bad_layout.tcl > $LOGS/bad_layout.log 2>&1 || {
  tail -5 $LOGS/bad_layout.log
  exit 1
}

# Expect the check to fail on each fault
echo "Running the layout check on the bad layout"
LAYOUT_ODB=$FLOW_BUILD/bad_layout.odb $OPENROAD -no_init -no_splash -exit tests/layout/check_layout.tcl > $LOGS/check_layout_bad.log 2>&1
status=$?
grep "^FAIL" $LOGS/check_layout_bad.log
if [ $status -eq 0 ]; then
  echo "The layout check passed a bad layout"
  exit 1
fi
for fault in "SLVT share" "utilization" "is open from" "signal wire on M8"; do
  if ! grep -q "^FAIL.*$fault" $LOGS/check_layout_bad.log; then
    echo "The layout check missed: $fault"
    exit 1
  fi
done
echo "Every bad case failed its check"
