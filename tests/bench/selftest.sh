#!/bin/bash
# Self-tests of the testbench models
set -e
cd "$(dirname "$0")/../.."
models="tb/lphy_tb_pkg.sv tb/lphy_tb_lane_tx.sv tb/lphy_tb_lane_rx.sv tb/lphy_tb_package.sv tb/lphy_tb_sideband.sv tb/lphy_tb_partner.sv"
status=0

for top in lanes_selftest partner_selftest; do
  out=build/tb/$top
  mkdir -p $out

  # Build the models with the self-test
  echo "selftest: building $top"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module $top \
    --Mdir $out $models tests/bench/$top.sv > $out/build.log 2>&1 || { grep -m 20 Error $out/build.log; exit 1; }

  # Run it
  echo "selftest: running $top"
  $out/V$top > $out/run.log 2>&1 || true
  grep -v "^partner:" $out/run.log | tail -n 25
  grep -q "SELFTEST PASS" $out/run.log || status=1
done
exit $status
