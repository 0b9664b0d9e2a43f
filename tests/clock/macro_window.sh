#!/bin/sh
# Macro clock window at SS, TT and FF

OPENROAD=${OPENROAD:-openroad}
PYTHON=${PYTHON:-python3}
MACRO_WINDOW_BUILD=${MACRO_WINDOW_BUILD:-${FLOW_BUILD:-build/lphy}}
MACRO_WINDOW_REPORTS=${MACRO_WINDOW_REPORTS:-build/macro_window}
export MACRO_WINDOW_BUILD MACRO_WINDOW_REPORTS
mkdir -p $MACRO_WINDOW_REPORTS

# Time each corner in a session of its own, and take its last line as the verdict, since
# the pipe hides the exit status
status=0
for corner in SS TT FF; do
  echo "Timing the macro paths of $MACRO_WINDOW_BUILD at $corner"
  MACRO_WINDOW_CORNER=$corner $OPENROAD -no_init -no_splash -exit tests/clock/macro_window.tcl 2>&1 |
    tee $MACRO_WINDOW_REPORTS/$corner.log | grep --line-buffered -E "^(Worst|Found|Step|Macro clock|  [a-z]|FAIL|Every|[0-9]+ macro)"
  if ! grep -q "^Every macro clock pin has its paths at $corner" $MACRO_WINDOW_REPORTS/$corner.log; then
    echo "FAIL the macro paths at $corner did not finish, see $MACRO_WINDOW_REPORTS/$corner.log"
    status=1
  fi
done
if [ $status -ne 0 ]; then
  exit 1
fi

# Derive the window from the three corners
$PYTHON tests/clock/macro_window_bounds.py $MACRO_WINDOW_REPORTS
