# Routed netlists and cell library for an Icarus run, sourced by the four-state and ingress scripts.
# Needs OUT, sets GATE_FILES and GATE_CPUS.
SECTOR_NETLIST=${SECTOR_NETLIST:-build/flow/sector_final_views/results/asap7/pfe_sector/base/6_final.v}
TOP_NETLIST=${TOP_NETLIST:-build/flow/kilifi_pfe_final/results/asap7/kilifi_pfe/repair/6_final.v}
GATE_CPUS=${GATE_CPUS:-13}
KIT_VERILOG=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

for tool in iverilog vvp python3 taskset timeout; do
  command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
for netlist in "$SECTOR_NETLIST" "$TOP_NETLIST"; do
  [ -s "$netlist" ] || { echo "FAIL: no netlist $netlist"; exit 1; }
done
echo "partition $SECTOR_NETLIST"
echo "top $TOP_NETLIST"

# Copy the netlists first, since the flow may rewrite its results while we simulate.
mkdir -p "$OUT/netlist"
cp "$SECTOR_NETLIST" "$OUT/netlist/pfe_sector.v"
cp "$TOP_NETLIST" "$OUT/netlist/kilifi_pfe.v"
grep -q '^module pfe_sector[ (]' "$OUT/netlist/pfe_sector.v" || { echo "FAIL: $SECTOR_NETLIST is not pfe_sector"; exit 1; }
grep -q '^module kilifi_pfe[ (]' "$OUT/netlist/kilifi_pfe.v" || { echo "FAIL: $TOP_NETLIST is not kilifi_pfe"; exit 1; }
! grep -q '^module pfe_sector[ (]' "$OUT/netlist/kilifi_pfe.v" || { echo "FAIL: $TOP_NETLIST defines its own pfe_sector"; exit 1; }
for sector in 0 1 2 3; do
  grep -q "^ *pfe_sector *u_sector_$sector " "$OUT/netlist/kilifi_pfe.v" ||
    { echo "FAIL: $TOP_NETLIST has no pfe_sector u_sector_$sector"; exit 1; }
done

python3 tests/gates/icarus_cells.py "$KIT_VERILOG" "$OUT/netlist/cells.v" || { echo "FAIL: cell library"; exit 1; }
GATE_FILES="$OUT/netlist/cells.v sim/models/fakeram_256x128.v sim/models/fakeram_256x64.v
  sim/models/fakeram7_256x32.v $OUT/netlist/pfe_sector.v $OUT/netlist/kilifi_pfe.v"
