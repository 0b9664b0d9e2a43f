#!/bin/sh
# Arcs of the slow timing model against signed-off timing

STA=${STA:-sta}
VIEWS_DIR=${VIEWS_DIR:-build/views}
ARCS_DIR=${ARCS_DIR:-build/views-arcs}
export VIEWS_DIR ARCS_DIR
mkdir -p $ARCS_DIR

# Write the slow model again without the derates
echo "Writing the slow model without derates"
$STA -no_init -no_splash -threads 2 -exit tests/views/model_without_derates.tcl > $ARCS_DIR/model.log 2>&1 || {
  tail -5 $ARCS_DIR/model.log
  exit 1
}

# Time the arcs' paths in the final netlist, as signed off and without the port drivers,
# and read them from both models
for drivers in 0 1; do
  if [ $drivers -eq 0 ]; then
    echo "Timing the arcs' paths with the project's constraints"
  else
    echo "Timing the arcs' paths without the port drivers"
  fi
  ARCS_WITHOUT_DRIVERS=$drivers $STA -no_init -no_splash -threads 2 -exit tests/views/arcs.tcl > $ARCS_DIR/arcs_$drivers.log 2>&1 || {
    tail -5 $ARCS_DIR/arcs_$drivers.log
    exit 1
  }
  sed -n '/^Timing with/,$p' $ARCS_DIR/arcs_$drivers.log
done
