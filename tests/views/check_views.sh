#!/bin/sh
# Read back the views for chip integration

STA=${STA:-sta}
PYTHON_EXE=${PYTHON_EXE:-python3}
VIEWS_DIR=${VIEWS_DIR:-build/views}
LOGS=${VIEWS_LOGS:-build/views-check}
export VIEWS_DIR
mkdir -p $LOGS

# Stop at once on a missing or empty view
missing=0
for view in lphy.gds lphy.v lphy.lef lphy_slow.spef lphy_fast.spef lphy_func.sdc lphy_shift.sdc \
  lphy_slow.lib lphy_slow_early.lib lphy_fast.lib lphy_fast_early.lib; do
  if [ ! -s $VIEWS_DIR/$view ]; then
    echo "FAIL missing view $view"
    missing=$((missing + 1))
  fi
done
if [ $missing -ne 0 ]; then
  echo "$missing views missing from $VIEWS_DIR"
  exit 1
fi

# Read the GDS and the abstract in KLayout
status=0
echo "Reading the layout views"
$PYTHON_EXE tests/views/check_layout.py > $LOGS/layout.log 2>&1 || status=1
cat $LOGS/layout.log

# Read each corner's model with the netlist, its parasitics and one mode's constraints
for pair in slow:func fast:shift; do
  corner=${pair%:*}
  mode=${pair#*:}
  echo "Reading the $corner timing views with the $mode constraints"
  if ! VIEW_CORNER=$corner VIEW_MODE=$mode $STA -no_init -no_splash -threads 2 -exit tests/views/check_timing.tcl > $LOGS/timing_$corner.log 2>&1; then
    status=1
    grep "^FAIL\|^Error" $LOGS/timing_$corner.log || tail -5 $LOGS/timing_$corner.log
    echo "FAIL the $corner timing views do not read back"
    continue
  fi
  grep "^Reading\|^  \|^worst" $LOGS/timing_$corner.log
done

if [ $status -ne 0 ]; then
  echo "Views check failed"
  exit 1
fi
echo "Every view read back"
