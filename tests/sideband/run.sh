#!/bin/sh
# Build and run the sideband unit tests
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/sideband"
mkdir -p "$build"

# Build with Verilator
echo "Building the sideband testbench in $build"
verilator --binary --timing --trace-fst -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_sideband -Mdir "$build/obj" \
  "$root/rtl/lphy_pkg.sv" \
  "$root/rtl/lphy_sync.sv" \
  "$root/rtl/lphy_reset_sync.sv" \
  "$root/rtl/lphy_clock_gate.sv" \
  "$root/rtl/lphy_ram_32x46.sv" \
  "$root/tb/models/fakeregfile_32x46.v" \
  "$root/tests/sideband/icg_model.v" \
  "$root/rtl/lphy_sb_flush.sv" \
  "$root/rtl/lphy_sb_fifo.sv" \
  "$root/rtl/lphy_sb_init.sv" \
  "$root/rtl/lphy_sb_credits.sv" \
  "$root/rtl/lphy_sb_serializer.sv" \
  "$root/rtl/lphy_sb_deserializer.sv" \
  "$root/rtl/lphy_sb_router.sv" \
  "$root/rtl/lphy_cfg_rx.sv" \
  "$root/rtl/lphy_cfg_tx.sv" \
  "$root/rtl/lphy_regs.sv" \
  "$root/rtl/lphy_sideband.sv" \
  "$root/tests/sideband/sb_side.sv" \
  "$root/tests/sideband/tb_sideband.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

# Run
echo "Running"
"$build/obj/Vtb_sideband" "$@"

# Build and run the partner read test against the partner model
echo "Building the partner read testbench in $build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_sideband_reads -Mdir "$build/reads_obj" \
  "$root/rtl/lphy_pkg.sv" \
  "$root/rtl/lphy_sync.sv" \
  "$root/rtl/lphy_reset_sync.sv" \
  "$root/rtl/lphy_clock_gate.sv" \
  "$root/rtl/lphy_ram_32x46.sv" \
  "$root/tb/models/fakeregfile_32x46.v" \
  "$root/tests/sideband/icg_model.v" \
  "$root/rtl/lphy_sb_flush.sv" \
  "$root/rtl/lphy_sb_fifo.sv" \
  "$root/rtl/lphy_sb_init.sv" \
  "$root/rtl/lphy_sb_credits.sv" \
  "$root/rtl/lphy_sb_serializer.sv" \
  "$root/rtl/lphy_sb_deserializer.sv" \
  "$root/rtl/lphy_sb_router.sv" \
  "$root/rtl/lphy_cfg_rx.sv" \
  "$root/rtl/lphy_cfg_tx.sv" \
  "$root/rtl/lphy_regs.sv" \
  "$root/rtl/lphy_sideband.sv" \
  "$root/tests/sideband/sb_side.sv" \
  "$root/tests/sideband/sb_partner.sv" \
  "$root/tests/sideband/tb_sideband_reads.sv" > "$build/reads_build.log" 2>&1 || { cat "$build/reads_build.log"; exit 1; }

echo "Running"
"$build/reads_obj/Vtb_sideband_reads"
