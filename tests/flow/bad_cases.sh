#!/bin/sh
# Bad inputs for the flow checks

OPENROAD=${OPENROAD:-openroad}
LOGS=build/lphy/logs
mkdir -p $LOGS

# Expect the constraint checks to stop on an unmatched name and on untimed outputs
echo "Running the constraint checks on bad constraints"
$OPENROAD -no_init -no_splash -exit tests/cases/bad_constraints.tcl > $LOGS/bad_constraints.log 2>&1
status=$?
grep "^Caught\|^FAIL" $LOGS/bad_constraints.log
if [ $status -ne 0 ]; then
  echo "The constraint checks missed a bad constraint set"
  exit 1
fi

# Expect macro placement to stop when a 5 um halo makes two keep-outs meet
echo "Running macro placement with halos that overlap"
sed 's/^set macro_halo .*/set macro_halo 5.0/' flow/settings.tcl > build/lphy/bad_settings.tcl
sed 's|flow/settings.tcl|build/lphy/bad_settings.tcl|' flow/scripts/load.tcl > build/lphy/bad_load.tcl
sed 's|flow/scripts/load.tcl|build/lphy/bad_load.tcl|; s|^write_db .*||' flow/scripts/macros.tcl > build/lphy/bad_macros.tcl
if $OPENROAD -no_init -no_splash -exit build/lphy/bad_macros.tcl > $LOGS/bad_macros.log 2>&1; then
  echo "Macro placement accepted overlapping keep-outs"
  exit 1
fi
grep "keep-out" $LOGS/bad_macros.log || {
  tail -5 $LOGS/bad_macros.log
  exit 1
}

# Expect the floorplan check to fail a turned macro, a moved pin and a broken chain
echo "Running the floorplan check on a bad floorplan"
$OPENROAD -no_init -no_splash -exit tests/cases/bad_floorplan.tcl > $LOGS/bad_floorplan.log 2>&1 || {
  tail -5 $LOGS/bad_floorplan.log
  exit 1
}
CHECK_PLACED_ODB=build/lphy/bad_place.odb $OPENROAD -no_init -no_splash -exit tests/flow/check_floorplan.tcl > $LOGS/check_bad.log 2>&1
status=$?
grep "^FAIL" $LOGS/check_bad.log
if [ $status -eq 0 ]; then
  echo "The floorplan check passed a bad floorplan"
  exit 1
fi
for fault in "ninth lane buffer" "faces east, but 0 of its" "pin lp_data\[0\] is on the west edge" "chain 3 does not reach"; do
  if ! grep -q "^FAIL.*$fault" $LOGS/check_bad.log; then
    echo "The floorplan check missed: $fault"
    exit 1
  fi
done
# Expect the floorplan check to fail on a listed miss that no longer occurs
echo "Running the floorplan check with a stale listed miss"
if CHECK_MISSES=tests/cases/stale_floorplan_miss $OPENROAD -no_init -no_splash -exit tests/flow/check_floorplan.tcl > $LOGS/check_stale_miss.log 2>&1; then
  echo "The floorplan check passed with a stale listed miss"
  exit 1
fi
grep "^FAIL listed miss no longer occurs" $LOGS/check_stale_miss.log || {
  tail -5 $LOGS/check_stale_miss.log
  exit 1
}

# Expect the bump map to fail when seven tiles no longer sit over the six M9 strap pairs
echo "Running the bump map with a tile that misses the straps"
sed 's/^set bump_columns .*/set bump_columns 7/' flow/settings.tcl > build/lphy/bad_bump_settings.tcl
sed 's|flow/settings.tcl|build/lphy/bad_bump_settings.tcl|' flow/scripts/bumps.tcl > build/lphy/bad_bumps.tcl
if BUMPS_ODB=build/lphy/6_pdn.odb BUMPS_OUT=build/lphy/bad_bumps.toml $OPENROAD -no_init -no_splash -exit build/lphy/bad_bumps.tcl > $LOGS/bad_bumps.log 2>&1; then
  echo "The bump map accepted bumps away from their straps"
  exit 1
fi
grep "strap on M9 under the bump" $LOGS/bad_bumps.log || {
  tail -5 $LOGS/bad_bumps.log
  exit 1
}

# Expect the clock tree guard to stop on a clock net that a repair split
echo "Running the clock tree guard on a split clock net"
if ! $OPENROAD -no_init -no_splash -exit tests/cases/bad_clock_guard.tcl > $LOGS/bad_clock_guard.log 2>&1; then
  grep "^FAIL\|Error" $LOGS/bad_clock_guard.log
  echo "The clock tree guard missed a split clock net"
  exit 1
fi
grep "^Caught" $LOGS/bad_clock_guard.log

echo "Every bad case failed its check"
