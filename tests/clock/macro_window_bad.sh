#!/bin/sh
# Bad inputs for the macro window script

OPENROAD=${OPENROAD:-openroad}
MACRO_WINDOW_BUILD=${MACRO_WINDOW_BUILD:-${FLOW_BUILD:-build/lphy}}
MACRO_WINDOW_REPORTS=${MACRO_WINDOW_REPORTS:-build/macro_window}/bad
export MACRO_WINDOW_BUILD MACRO_WINDOW_REPORTS
mkdir -p $MACRO_WINDOW_REPORTS

# Expect the script to fail without a database and at a corner that the kit lacks
echo "Running the macro window script on a missing database and an unknown corner"
MACRO_WINDOW_CORNER=FF MACRO_WINDOW_ODB=$MACRO_WINDOW_REPORTS/missing.odb $OPENROAD -no_init -no_splash -exit tests/clock/macro_window.tcl > $MACRO_WINDOW_REPORTS/bad_missing.log 2>&1
if [ $? -eq 0 ] || ! grep -q "^FAIL could not run: .*missing.odb does not exist" $MACRO_WINDOW_REPORTS/bad_missing.log; then
  echo "The macro window script ran without a database"
  exit 1
fi
MACRO_WINDOW_CORNER=SF $OPENROAD -no_init -no_splash -exit tests/clock/macro_window.tcl > $MACRO_WINDOW_REPORTS/bad_corner.log 2>&1
if [ $? -eq 0 ] || ! grep -q "^FAIL could not run: no corner SF" $MACRO_WINDOW_REPORTS/bad_corner.log; then
  echo "The macro window script ran at corner SF"
  exit 1
fi

# Make a database with a cut macro clock and a macro whose outputs are cut
echo "Making bad macro clocks from $MACRO_WINDOW_BUILD"
$OPENROAD -no_init -no_splash -exit tests/cases/bad_macro_window.tcl > $MACRO_WINDOW_REPORTS/bad_macro_window.log 2>&1 || {
  tail -5 $MACRO_WINDOW_REPORTS/bad_macro_window.log
  exit 1
}

# Expect the script to fail both pins
echo "Running the macro window script on the bad macro clocks at FF"
MACRO_WINDOW_CORNER=FF MACRO_WINDOW_ODB=$MACRO_WINDOW_REPORTS/bad_macro_window.odb $OPENROAD -no_init -no_splash -exit tests/clock/macro_window.tcl > $MACRO_WINDOW_REPORTS/bad_paths.log 2>&1
status=$?
grep "^FAIL" $MACRO_WINDOW_REPORTS/bad_paths.log
if [ $status -eq 0 ]; then
  echo "The macro window script passed bad macro clocks"
  exit 1
fi
for fault in "g_lane_ram\[0\].u_ram.u_macro/rclk is not clocked" "g_lane_ram\[1\].u_ram.u_macro/rclk yields no path for from_max, from_min"; do
  if ! grep -q "^FAIL.*$fault" $MACRO_WINDOW_REPORTS/bad_paths.log; then
    echo "The macro window script missed: $fault"
    exit 1
  fi
done
# Expect the window bounds to fail without the SS and TT tables
echo "Deriving the window from the bad tables alone"
${PYTHON:-python3} tests/clock/macro_window_bounds.py $MACRO_WINDOW_REPORTS > $MACRO_WINDOW_REPORTS/bad_bounds.log 2>&1
if [ $? -eq 0 ] || ! grep -q "^FAIL could not run: .*macro_window_SS.tsv" $MACRO_WINDOW_REPORTS/bad_bounds.log; then
  echo "The window bounds ran without the SS table"
  exit 1
fi
echo "Every bad case failed the macro window script"
