#!/bin/sh
# Scan shift simulation of a placed database: tests/scan/run.sh sector|top [ODB]
# OUT sets the build folder, SCAN_CPUS the cores that openroad and vvp are pinned to.
set -e
cd "$(dirname "$0")/../.."
LEVEL=${1:?usage: run.sh sector|top [odb]}
case $LEVEL in
  sector) DESIGN=pfe_sector; DEFINES= ;;
  top) DESIGN=kilifi_pfe; DEFINES=-DSCAN_TOP ;;
  *) echo "FAIL: unknown level $LEVEL"; exit 1 ;;
esac
ODB=${2:-build/flow/$DESIGN/results/asap7/$DESIGN/base/3_place.odb}
OUT=${OUT:-build/scan_sim/$LEVEL}
CPUS=${SCAN_CPUS:-12}
STDCELL=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$OUT"
rm -f "$OUT/netlist.v" "$OUT/paths.txt" "$OUT/scan_shift_tb.vvp"

# Copy the database first, since the flow may rewrite it while we read.
[ -f "$ODB" ] || { echo "FAIL: no database $ODB"; exit 1; }
cp "$ODB" "$OUT/design.odb"

# netlist, macro stubs and traced chains
SCAN_CHAINS=$(sed -n 's/^export SCAN_CHAINS *= *//p' flow/$DESIGN/config.mk)
SCAN_ODB=$OUT/design.odb SCAN_OUT=$OUT SCAN_CHAINS=$SCAN_CHAINS \
  taskset -c "$CPUS" openroad -no_init -exit -threads 1 tests/scan/write_netlist.tcl > "$OUT/netlist.log" 2>&1 ||
  { tail "$OUT/netlist.log"; echo "FAIL: netlist not written"; exit 1; }
tail -3 "$OUT/trace.txt"

# The kit has behavioural models only for RVT. Every Vt has the same logic, so the LVT and
# SLVT cells are read as their RVT twins.
sed -E -i 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)(L|SL) /\1R /' "$OUT/netlist.v"

MAX_DELAY=$(awk 'BEGIN {max = 0} $5 > max {max = $5} END {print max + 64}' "$OUT/paths.txt")
iverilog -g2012 -o "$OUT/scan_shift_tb.vvp" -s scan_shift_tb -I "$OUT" $DEFINES -DSCAN_MAX_DELAY=$MAX_DELAY \
  "$STDCELL"/asap7sc7p5t_*_RVT_*.v "$STDCELL/empty.v" "$OUT/stubs.v" "$OUT/netlist.v" \
  tests/scan/scan_shift_tb.sv > "$OUT/compile.log" 2>&1 ||
  { tail -20 "$OUT/compile.log"; echo "FAIL: testbench does not compile"; exit 1; }
(cd "$OUT" && taskset -c "$CPUS" vvp -n scan_shift_tb.vvp) > "$OUT/scan_shift_tb.log" 2>&1 || true
grep -E '^(chain|link|FAIL|[0-9]+ passed)' "$OUT/scan_shift_tb.log" || true

# Spare clusters: the planned count (SPARE_CLUSTERS, which the Makefile gives for each level, 0
# without spares), tied and open, none on a chain. SPARE_USED names the spares that a metal-only
# ECO uses.
: "${SPARE_CLUSTERS:?SPARE_CLUSTERS, the planned spare clusters, is not set}"
SPARE_RESULT=passed
taskset -c "$CPUS" openroad -no_init -python -exit -threads 1 scripts/spare_cells.py --clusters "$SPARE_CLUSTERS" \
  ${SPARE_USED:+--used "$SPARE_USED"} "$OUT/design.odb" > "$OUT/spares.log" 2>&1 || SPARE_RESULT=failed
grep -E '^(FAIL|spare cells: [0-9]+ failed)' "$OUT/spares.log" || true

grep -q '^[0-9]* passed, 0 failed$' "$OUT/scan_shift_tb.log" ||
  { echo "chain traces are in $OUT/trace.txt"; exit 1; }
[ "$SPARE_RESULT" = passed ] || { echo "FAIL: spare cells, see $OUT/spares.log"; exit 1; }
