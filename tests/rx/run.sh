#!/bin/bash
# Build and run the receive unit test at both ends of the COMPARE_LANES range
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${RX_OUT:-$root/build/rx}
mkdir -p "$out"

sources=(
  "$root/rtl/lphy_pkg.sv"
  "$root/rtl/lphy_sync.sv"
  "$root/rtl/lphy_reset_sync.sv"
  "$root/rtl/lphy_clock_gate.sv"
  "$root/rtl/lphy_ram_64x64.sv"
  "$root"/rtl/lphy_rx*.sv
  "$root/tb/models/fakeregfile_64x64.v"
  "$root/tests/rx/icg_model.v"
  "$root/tests/rx/tb_rx.sv"
)

status=0
for lanes in ${LANES:-34 17}; do
  echo "[rx] building COMPARE_LANES=$lanes"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    --top-module tb_rx -GCOMPARE_LANES="$lanes" \
    -Mdir "$out/lanes$lanes" "${sources[@]}" > "$out/lanes$lanes.build.log" 2>&1 \
    || { echo "[rx] build failed, see $out/lanes$lanes.build.log"; status=1; continue; }
  echo "[rx] running COMPARE_LANES=$lanes"
  if ! "$out/lanes$lanes/Vtb_rx" +verilator+rand+reset+2 +verilator+seed+"${SEED:-7}" | tee "$out/lanes$lanes.log"; then
    status=1
  fi
  grep -q "^\[rx\] [0-9]* passed, 0 failed" "$out/lanes$lanes.log" || status=1
done

# Four-state power-up check with clk_rx stopped
echo "[rx] running the four-state power-up check"
if iverilog -g2012 -o "$out/tb_rx_reset.vvp" -s tb_rx_reset "${sources[@]:0:$((${#sources[@]} - 1))}" \
    "$root/tests/rx/tb_rx_reset.sv" > "$out/tb_rx_reset.build.log" 2>&1; then
  vvp -n "$out/tb_rx_reset.vvp" | tee "$out/tb_rx_reset.log"
  grep -q "^\[rx reset\] [0-9]* passed, 0 failed" "$out/tb_rx_reset.log" || status=1
else
  echo "[rx] four-state build failed, see $out/tb_rx_reset.build.log"
  status=1
fi

if [ "$status" -ne 0 ]; then
  echo "[rx] FAILED"
else
  echo "[rx] all runs passed"
fi
exit "$status"
