#!/bin/sh
# Bad inputs for the views check

VIEWS_DIR=${VIEWS_DIR:-build/views}
BAD_DIR=${BAD_VIEWS_DIR:-build/views-bad}
LOGS=${VIEWS_LOGS:-build/views-check}
mkdir -p $LOGS

# Lay out a copy of the views from links
copy_views() {
  rm -rf $BAD_DIR
  mkdir -p $BAD_DIR
  for view in $VIEWS_DIR/*; do
    ln -s "$(cd "$(dirname "$view")" && pwd)/$(basename "$view")" $BAD_DIR/
  done
}

# Run the check on the copy and expect it to fail with the given line
expect_failure() {
  name=$1
  expected=$2
  if VIEWS_DIR=$BAD_DIR VIEWS_LOGS=$LOGS/$name tests/views/check_views.sh > $LOGS/bad_$name.log 2>&1; then
    echo "The views check passed the $name case"
    exit 1
  fi
  grep "^FAIL\|^Error" $LOGS/bad_$name.log
  if ! grep -q "^$expected" $LOGS/bad_$name.log; then
    echo "The views check missed the $name case"
    exit 1
  fi
}

# Expect the check to fail on a timing model cut off inside a pin
echo "Running the views check on a truncated timing model"
copy_views
ln -sf "$(pwd)/tests/cases/views_truncated.lib" $BAD_DIR/lphy_slow.lib
expect_failure truncated "FAIL the slow timing views do not read back"

# Expect the check to fail when the abstract is missing
echo "Running the views check without the abstract"
copy_views
rm $BAD_DIR/lphy.lef
expect_failure missing "FAIL missing view lphy.lef"
echo "Every bad case failed its check"
