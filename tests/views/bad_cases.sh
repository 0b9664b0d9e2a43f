#!/bin/sh
# Bad inputs for the views checks

VIEWS_DIR=${VIEWS_DIR:-build/views}
BAD_DIR=${BAD_VIEWS_DIR:-build/views-bad}
LOGS=${VIEWS_LOGS:-build/views-check}
ARCS_REFERENCE=${ARCS_DIR:-build/views-arcs}
mkdir -p $LOGS

# Lay out a copy of the views from links
copy_views() {
  rm -rf $BAD_DIR
  mkdir -p $BAD_DIR
  for view in $VIEWS_DIR/*; do
    ln -s "$(cd "$(dirname "$view")" && pwd)/$(basename "$view")" $BAD_DIR/
  done
}

# Run a check on the copy and expect it to fail with the given line. The arcs check
# compares with the block's arcs of the good views, which it does not time again.
expect_failure() {
  name=$1
  expected=$2
  check=$3
  if VIEWS_DIR=$BAD_DIR VIEWS_LOGS=$LOGS/$name ARCS_DIR=$LOGS/$name ARCS_REFERENCE=$ARCS_REFERENCE \
    $check > $LOGS/bad_$name.log 2>&1; then
    echo "The check $check passed the $name case"
    exit 1
  fi
  grep "^FAIL\|^Error\|^Most\|arcs, early" $LOGS/bad_$name.log
  if ! grep -q "^$expected" $LOGS/bad_$name.log; then
    echo "The check $check missed the $name case"
    exit 1
  fi
}

# Write a model of each corner from another, under the library name of the first
swap_models() {
  from=$1
  to=$2
  for corner in slow fast; do
    rm $BAD_DIR/lphy_$corner$to.lib
    sed "s/^library (lphy_$corner$from)/library (lphy_$corner$to)/" $VIEWS_DIR/lphy_$corner$from.lib > $BAD_DIR/lphy_$corner$to.lib
  done
}

# Expect the check to fail on a timing model cut off inside a pin
echo "Running the views check on a truncated timing model"
copy_views
ln -sf "$(pwd)/tests/cases/views_truncated.lib" $BAD_DIR/lphy_slow.lib
expect_failure truncated "FAIL the slow timing views do not read back" tests/views/check_views.sh

# Expect the check to fail when the abstract is missing
echo "Running the views check without the abstract"
copy_views
rm $BAD_DIR/lphy.lef
expect_failure missing "FAIL missing view lphy.lef" tests/views/check_views.sh

# Expect the arcs check to fail when a top reads the late models for hold, as it did
# while the views had no early models
echo "Running the arcs check with the late models read for hold"
copy_views
swap_models "" _early
expect_failure late_only "FAIL .* early arc" tests/views/arcs.sh

# Expect the arcs check to fail when a top reads the early models for setup
echo "Running the arcs check with the early models read for setup"
copy_views
swap_models _early ""
expect_failure early_only "FAIL .* late arc" tests/views/arcs.sh
echo "Every bad case failed its check"
