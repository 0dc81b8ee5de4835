#!/bin/sh
# Idle against full-load standard-cell power of the flat placed netlist, with register activity
# from the RTL workload run.
# PLUSARGS_FILE adds plusargs to the window runs, RUN names the run's folder.
set -e
cd "$(dirname "$0")/../.."
ROOT=$(pwd)
OUT=$ROOT/build/idle_power
RUN=${RUN:-workload}
RUN_DIR=$OUT/$RUN
EXTRA=""
if [ -n "$PLUSARGS_FILE" ]; then
  EXTRA=$(cat "$PLUSARGS_FILE")
fi
KIT=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
NLDM=$KIT/lib/NLDM
SECTOR_DB=$ROOT/build/flow/pfe_sector/results/asap7/pfe_sector/base/3_place.odb
TOP_DB=$ROOT/build/flow/kilifi_pfe/results/asap7/kilifi_pfe/base/3_place.odb
SECTOR_LIB=$ROOT/build/flow/sector_views/results/asap7/pfe_sector/base/pfe_sector_slow.lib
CORES=${IDLE_POWER_CORES:-12,13,14}
mkdir -p "$OUT/db" "$OUT/cells" "$OUT/netlist" "$OUT/spef" "$OUT/rtl" "$OUT/logs" "$RUN_DIR"

fail() {
  echo "IDLE POWER FAIL: $1"
  exit 1
}

for tool in openroad sta verilator python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$SECTOR_DB" "$TOP_DB" "$SECTOR_LIB"; do
  [ -f "$file" ] || fail "$file not found"
done

# placed databases
# They are copied first, because later stages of the partition may rewrite the flow's folder.
if [ ! -f "$OUT/db/pfe_sector_3_place.odb" ] || [ "$SECTOR_DB" -nt "$OUT/db/pfe_sector_3_place.odb" ]; then
  cp "$SECTOR_DB" "$OUT/db/pfe_sector_3_place.odb"
fi
if [ ! -f "$OUT/db/kilifi_pfe_3_place.odb" ] || [ "$TOP_DB" -nt "$OUT/db/kilifi_pfe_3_place.odb" ]; then
  cp "$TOP_DB" "$OUT/db/kilifi_pfe_3_place.odb"
fi

# typical libraries
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    [ -f "$OUT/cells/${group}_$vt.lib" ] || zcat $NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz > "$OUT/cells/${group}_$vt.lib"
  done
  [ -f "$OUT/cells/SEQ_$vt.lib" ] || cp $NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib "$OUT/cells/SEQ_$vt.lib"
done
CELL_LIBS=$(ls "$OUT"/cells/*.lib | tr '\n' ' ')
SRAM_LIBS="$NLDM/fakeram_256x128.lib $NLDM/fakeram_256x64.lib $NLDM/fakeram7_256x32.lib"
export IDLE_POWER_LIBS="$CELL_LIBS $SRAM_LIBS"

# netlists and placement parasitics of each level
for level in pfe_sector kilifi_pfe; do
  db=$OUT/db/${level}_3_place.odb
  if [ ! -f "$OUT/spef/$level.spef" ] || [ "$db" -nt "$OUT/spef/$level.spef" ]; then
    libs=$IDLE_POWER_LIBS
    [ $level = kilifi_pfe ] && libs="$libs $SECTOR_LIB"
    echo "read_db $db" > "$OUT/netlist/write_$level.tcl"
    echo "write_verilog $OUT/netlist/$level.v" >> "$OUT/netlist/write_$level.tcl"
    taskset -c $CORES openroad -no_init -exit "$OUT/netlist/write_$level.tcl" > "$OUT/logs/write_$level.log" 2>&1 \
      || fail "write_verilog of $level, see $OUT/logs/write_$level.log"
    IDLE_POWER_LIBS="$libs" IDLE_POWER_DB=$db IDLE_POWER_SPEF=$OUT/spef/$level.spef \
      taskset -c $CORES openroad -no_init -exit tests/power/parasitics.tcl > "$OUT/logs/spef_$level.log" 2>&1 \
      || fail "parasitics of $level, see $OUT/logs/spef_$level.log"
    [ -s "$OUT/spef/$level.spef" ] || fail "no SPEF for $level"
  fi
done

# RTL workload run: bench result and window marks
FILES=$(python3 -c "import json; print(' '.join(json.load(open('designs/kilifi_pfe.json'))['files']))")
{
  echo '/* verilator tracing_off */'
  echo '`timescale 1ns/1ps'
  cat tests/power/kit_cells_extra.v sim/models/fakeram_256x128.v sim/models/fakeram_256x64.v sim/models/fakeram7_256x32.v
  echo '/* verilator tracing_on */'
} > "$OUT/rtl/models.v"
taskset -c $CORES verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --trace --trace-underscore -j 3 \
  --Mdir "$OUT/rtl/obj" --top-module idle_power_tb -o rtl_sim "$OUT/rtl/models.v" $FILES \
  tb/kilifi_pfe_tb.sv tests/power/idle_power_tb.sv > "$OUT/logs/rtl_build.log" 2>&1 \
  || fail "RTL build, see $OUT/logs/rtl_build.log"
SIM=$OUT/rtl/obj/rtl_sim
taskset -c $CORES "$SIM" +test=workload > "$OUT/logs/workload.log" 2>&1 || fail "workload run, see $OUT/logs/workload.log"
grep -q '^BENCH PASS' "$OUT/logs/workload.log" || fail "workload bench did not pass"
figure() {
  value=$(sed -n "s/^FIGURE $1 \([0-9.]*\)\$/\1/p" "$2")
  [ -n "$value" ] || fail "no FIGURE $1 in $2"
  echo "$value"
}
LOAD_START=$(figure load_start_ns "$OUT/logs/workload.log")
LOAD_END=$(figure load_end_ns "$OUT/logs/workload.log")
IDLE_START=$(figure idle_start_ns "$OUT/logs/workload.log")
IDLE_END=$(figure idle_end_ns "$OUT/logs/workload.log")
echo "load window $LOAD_START to $LOAD_END ns, idle window $IDLE_START to $IDLE_END ns"

# one dump for each window, renamed to the netlist and mapped to its flops
mkdir -p "$RUN_DIR/vcd"
for window in load idle; do
  if [ $window = load ]; then from=$LOAD_START; to=$LOAD_END; else from=$IDLE_START; to=$IDLE_END; fi
  taskset -c $CORES "$SIM" +test=workload +from_ns=$from +to_ns=$to +vcd="$RUN_DIR/vcd/$window.vcd" $EXTRA \
    > "$RUN_DIR/$window.log" 2>&1 || fail "$window window run, see $RUN_DIR/$window.log"
  ! grep -q 'FAIL' "$RUN_DIR/$window.log" || fail "$window window run failed, see $RUN_DIR/$window.log"
  grep -q '^POWER window_end_ns' "$RUN_DIR/$window.log" || fail "$window window did not end"
  python3 tests/power/flatten_vcd.py "$RUN_DIR/vcd/$window.vcd" "$RUN_DIR/vcd/${window}_netlist.vcd" \
    idle_power_tb/bench/dut || fail "renaming the $window dump"
  python3 tests/power/register_activity.py "$RUN_DIR/vcd/${window}_netlist.vcd" "$RUN_DIR/${window}_activity.tcl" \
    "$OUT/netlist/kilifi_pfe.v" "$OUT/netlist/pfe_sector.v" 0.94 || fail "register activity of the $window window"
done

# power
mkdir -p "$RUN_DIR/netlist" "$RUN_DIR/spef"
ln -sf "$OUT/netlist/pfe_sector.v" "$OUT/netlist/kilifi_pfe.v" "$RUN_DIR/netlist/"
ln -sf "$OUT/spef/pfe_sector.spef" "$OUT/spef/kilifi_pfe.spef" "$RUN_DIR/spef/"
IDLE_POWER_BUILD=$RUN_DIR IDLE_POWER_ACTIVITY=$RUN_DIR taskset -c $CORES sta -no_init -exit scripts/idle_power.tcl > "$RUN_DIR/power.log" 2>&1 || true
grep -E '^(load_cell_power_mw|idle_cell_power_mw|idle_power_pct|IDLE POWER)' "$RUN_DIR/power.log" || true
grep -q '^IDLE POWER PASS$' "$RUN_DIR/power.log" || fail "see $RUN_DIR/power.log"
