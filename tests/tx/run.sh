#!/bin/sh
# Transmit data path unit test

set -e
cd "$(dirname "$0")/../.."

# Build the testbench
out=${TX_OUT:-build/tx/sim}
mkdir -p "$out"
echo "building $out"
verilator --binary --timing -j 2 --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_lphy_tx -Mdir "$out" \
  rtl/lphy_pkg.sv rtl/lphy_clock_gate.sv tests/tx/ICGx1_ASAP7_75t_L.sv \
  rtl/lphy_tx.sv rtl/lphy_tx_control.sv rtl/lphy_tx_map.sv rtl/lphy_tx_beat.sv \
  rtl/lphy_tx_scramble.sv rtl/lphy_tx_place.sv rtl/lphy_tx_repair.sv \
  tests/tx/tb_lphy_tx.sv > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

# Run it
echo "running tb_lphy_tx"
"$out/Vtb_lphy_tx" +verilator+rand+reset+2

# Check the data path model against the same rules
echo "running the model check"
python3 tests/tx/model_check.py
