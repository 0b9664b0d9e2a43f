#!/bin/sh
# Timing model arcs against the block's own timing

STA=${STA:-sta}
VIEWS_DIR=${VIEWS_DIR:-build/views}
ARCS_DIR=${ARCS_DIR:-build/views-arcs}
ARCS_REFERENCE=${ARCS_REFERENCE:-$ARCS_DIR}
export VIEWS_DIR ARCS_DIR ARCS_REFERENCE
mkdir -p $ARCS_DIR

status=0
for corner in slow fast; do
  # Time the block's ports, unless their arcs come from an earlier run
  if [ "$ARCS_REFERENCE" = "$ARCS_DIR" ]; then
    echo "Timing the ports of the block at $corner"
    if ! VIEW_CORNER=$corner $STA -no_init -no_splash -threads 2 -exit tests/views/arcs.tcl > $ARCS_DIR/block_$corner.log 2>&1; then
      tail -5 $ARCS_DIR/block_$corner.log
      echo "FAIL the block could not be timed at $corner"
      status=1
      continue
    fi
    grep "^Timing" $ARCS_DIR/block_$corner.log
  fi

  # Time a top made of the models and compare
  echo "Timing a top made of the $corner models"
  if VIEW_CORNER=$corner $STA -no_init -no_splash -threads 2 -exit tests/views/arcs_top.tcl > $ARCS_DIR/top_$corner.log 2>&1; then
    sed -n '/^Timing/,$p' $ARCS_DIR/top_$corner.log
  else
    status=1
    if grep -q "^Arcs at" $ARCS_DIR/top_$corner.log; then
      sed -n '/^Timing/,$p' $ARCS_DIR/top_$corner.log
    else
      tail -5 $ARCS_DIR/top_$corner.log
    fi
    echo "FAIL the $corner model arcs disagree with the block"
  fi
done

if [ $status -ne 0 ]; then
  echo "Arcs check failed"
  exit 1
fi
echo "Every model arc agrees with the block"
