# Netlist and cell models for the netlist simulations
# Sourced with label, out, netlist (may be empty) and odb (may be empty) set

# Choose the netlist, or write it from the latest database
if [ -z "$netlist" ]; then
  if [ -z "$odb" ]; then
    odb=build/lphy/10_place.odb
    if [ -f build/lphy/15_finish.odb ]; then
      odb=build/lphy/15_finish.odb
    fi
  fi
  if [ ! -f "$odb" ]; then
    echo "$label: FAIL no database $odb"
    exit 1
  fi
  echo "$label: using database $odb"
  netlist=$out/lphy_top.v
  if ! SCAN_ODB=$odb SCAN_NETLIST=$netlist openroad -no_init -no_splash -exit tests/scan/write_netlist.tcl > $out/netlist.log 2>&1; then
    tail -20 $out/netlist.log
    echo "$label: FAIL writing the netlist"
    exit 1
  fi
  grep "^Wrote\|^Leaving\|^Renamed" $out/netlist.log
else
  echo "$label: using netlist $netlist"
fi
if [ ! -s "$netlist" ]; then
  echo "$label: FAIL no netlist $netlist"
  exit 1
fi

# Build the kit cell models from Liberty
echo "$label: writing cell models"
if ! SCAN_CELLS=$out/cells.v yosys -q -c tests/scan/cell_models.tcl > $out/cells.log 2>&1; then
  tail -20 $out/cells.log
  echo "$label: FAIL writing cell models"
  exit 1
fi
