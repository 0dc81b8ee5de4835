#!/bin/sh
# Idle against full-load standard-cell power, from a gate-level run of the flat netlist on the workload
set -e
cd "$(dirname "$0")/../.."
ROOT=$(pwd)
START=$(date +%s)

OUT=${IDLE_POWER_OUT:-$ROOT/build/idle_power}
RUN=${RUN:-workload}
SECTOR_ODB=${SECTOR_ODB:-$ROOT/build/flow/pfe_sector/results/asap7/pfe_sector/base/3_place.odb}
TOP_ODB=${TOP_ODB:-$ROOT/build/flow/kilifi_pfe/results/asap7/kilifi_pfe/base/3_place.odb}
CORES=${IDLE_POWER_CORES:-12,13,14}
KIT=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
RUN_DIR=$OUT/$RUN
mkdir -p "$OUT/db" "$OUT/libs" "$OUT/netlist" "$OUT/spef" "$OUT/sim" "$OUT/logs" "$RUN_DIR"

fail() {
  echo "IDLE POWER FAIL: $1"
  exit 1
}

elapsed() {
  echo "$1 done at $(( $(date +%s) - START )) s"
}

for tool in openroad sta verilator python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$SECTOR_ODB" "$TOP_ODB"; do
  [ -f "$file" ] || fail "$file not found"
done

# Databases are copied first, because the flow may rewrite its results while this runs. Every
# product below is remade only when its input changed, so a second run reuses the simulation.
cmp -s "$SECTOR_ODB" "$OUT/db/pfe_sector.odb" || cp "$SECTOR_ODB" "$OUT/db/pfe_sector.odb"
cmp -s "$TOP_ODB" "$OUT/db/kilifi_pfe.odb" || cp "$TOP_ODB" "$OUT/db/kilifi_pfe.odb"

# typical libraries
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    [ -s "$OUT/libs/${group}_$vt.lib" ] || zcat $KIT/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz > "$OUT/libs/${group}_$vt.lib"
  done
  [ -s "$OUT/libs/SEQ_$vt.lib" ] || cp $KIT/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib "$OUT/libs/SEQ_$vt.lib"
done

# The SRAM views get a combinational read arc in place of the clock-to-output one, because
# OpenSTA carries activity along every arc but that kind. With it the read data pins and the
# logic behind them keep their simulated activity. No timing is reported from these views.
for macro in fakeram_256x128 fakeram_256x64 fakeram7_256x32; do
  sed 's/timing_type : rising_edge;/timing_type : combinational;/' $KIT/lib/NLDM/$macro.lib > "$OUT/libs/$macro.lib"
  grep -q 'timing_type : combinational;' "$OUT/libs/$macro.lib" || fail "no read arc changed in $macro.lib"
done
export IDLE_POWER_LIBS=$(ls "$OUT"/libs/*.lib | tr '\n' ' ')

# netlists
for level in pfe_sector kilifi_pfe; do
  if [ ! -s "$OUT/netlist/$level.v" ] || [ "$OUT/db/$level.odb" -nt "$OUT/netlist/$level.v" ]; then
    NETLIST_ODB=$OUT/db/$level.odb NETLIST_OUT=$OUT/netlist/$level.v \
      taskset -c $CORES openroad -no_init -exit flow/lib/write_netlist.tcl > "$OUT/logs/netlist_$level.log" 2>&1 \
      || fail "netlist of $level, see $OUT/logs/netlist_$level.log"
  fi
  [ -s "$OUT/netlist/$level.v" ] || fail "no netlist for $level"
  ! grep -q 'DFF[HL]Qx4_' "$OUT/netlist/$level.v" || fail "$level has flops with a Q output, which the cell models start at 1"
done

# A netlist with a built clock tree is timed with propagated clocks, one without it with ideal ones.
if [ -z "$CLOCK_TREE" ]; then
  CLOCK_TREE=ideal
  grep -q 'clkbuf_' "$OUT/netlist/pfe_sector.v" && CLOCK_TREE=propagated
fi
echo "databases $SECTOR_ODB and $TOP_ODB, $CLOCK_TREE clocks"

# Parasitics: the extracted SPEF of a routed level where one is given, else placement estimates.
for level in pfe_sector kilifi_pfe; do
  if [ $level = pfe_sector ]; then given=$SECTOR_SPEF; else given=$TOP_SPEF; fi
  if [ -n "$given" ]; then
    [ -s "$given" ] || fail "$given not found"
    cmp -s "$given" "$OUT/spef/$level.spef" || cp "$given" "$OUT/spef/$level.spef"
  elif [ ! -s "$OUT/spef/$level.spef" ] || [ "$OUT/db/$level.odb" -nt "$OUT/spef/$level.spef" ]; then
    IDLE_POWER_DB=$OUT/db/$level.odb IDLE_POWER_SPEF=$OUT/spef/$level.spef \
      taskset -c $CORES openroad -no_init -exit tests/power/parasitics.tcl > "$OUT/logs/spef_$level.log" 2>&1 \
      || fail "parasitics of $level, see $OUT/logs/spef_$level.log"
    [ -s "$OUT/spef/$level.spef" ] || fail "no SPEF for $level"
  fi
done
elapsed "netlists and parasitics"

# gate-level simulation of the flat netlist
python3 tests/power/cell_models.py $KIT/verilog/stdcell "$OUT/sim/cells_new.v" || fail "cell models"
cmp -s "$OUT/sim/cells_new.v" "$OUT/sim/cells.v" || mv "$OUT/sim/cells_new.v" "$OUT/sim/cells.v"
SIM=$OUT/sim/obj/flat_sim
SOURCES="$OUT/sim/cells.v tests/power/sram_models.v $OUT/netlist/pfe_sector.v $OUT/netlist/kilifi_pfe.v
  tb/kilifi_pfe_tb.sv tests/power/idle_power_tb.sv"
if [ ! -x "$SIM" ] || [ -n "$(find $SOURCES -newer "$SIM")" ]; then
  # The C++ is built at -O1, which builds four times faster than the default -Os and runs faster too.
  taskset -c $CORES verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --trace-saif --trace-underscore --no-trace-params -j 3 \
    -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 --Mdir "$OUT/sim/obj" --top-module idle_power_tb \
    -o flat_sim $SOURCES > "$OUT/logs/sim_build.log" 2>&1 || fail "simulation build, see $OUT/logs/sim_build.log"
fi
elapsed "simulation build"

# one run for each window, side by side
EXTRA=""
if [ -n "$PLUSARGS_FILE" ]; then
  EXTRA=$(cat "$PLUSARGS_FILE")
fi
for window in load idle; do
  taskset -c $CORES "$SIM" +verilator+rand+reset+2 +test=workload +window=$window \
    +saif="$RUN_DIR/${window}_raw.saif" $EXTRA > "$RUN_DIR/$window.log" 2>&1 &
  eval "pid_$window=$!"
done
wait $pid_load || fail "load window run, see $RUN_DIR/load.log"
wait $pid_idle || fail "idle window run, see $RUN_DIR/idle.log"
for window in load idle; do
  ! grep -q '^POWER FAIL' "$RUN_DIR/$window.log" || fail "$(grep -m1 '^POWER FAIL' "$RUN_DIR/$window.log")"
  span=$(sed -n "s/^POWER window $window \([0-9.]*\) ns to \([0-9.]*\) ns\$/\1 \2/p" "$RUN_DIR/$window.log")
  [ -n "$span" ] || fail "no window marks in $RUN_DIR/$window.log"
  window_ps=$(echo $span | awk '{printf "%d", ($2 - $1) * 1000}')
  python3 tests/power/saif_window.py "$RUN_DIR/${window}_raw.saif" "$RUN_DIR/$window.saif" \
    "$RUN_DIR/${window}_pins.txt" idle_power_tb/bench/dut $window_ps > "$RUN_DIR/${window}_saif.log" \
    || fail "SAIF of the $window window, see $RUN_DIR/${window}_saif.log"
  cat "$RUN_DIR/${window}_saif.log"
done

# The idle window's activity is read over the load window's, so both must name the same pins.
load_names=$(sed -n 's/.*names digest //p' "$RUN_DIR/load_saif.log")
idle_names=$(sed -n 's/.*names digest //p' "$RUN_DIR/idle_saif.log")
[ -n "$load_names" ] && [ "$load_names" = "$idle_names" ] || fail "the two windows do not name the same pins"
BENCH_ERRORS=$(sed -n 's/^POWER bench errors \([0-9]*\)$/\1/p' "$RUN_DIR/idle.log")
[ -n "$BENCH_ERRORS" ] || fail "no bench error count in $RUN_DIR/idle.log"
grep -h '^POWER\|^FIGURE grid_out' "$RUN_DIR/load.log" "$RUN_DIR/idle.log"
grep -m3 '^BENCH FAIL' "$RUN_DIR/idle.log" || true
elapsed "window runs"

# power
IDLE_POWER_BENCH_ERRORS=$BENCH_ERRORS IDLE_POWER_CLOCK_TREE=$CLOCK_TREE \
  IDLE_POWER_WINDOWS=$RUN_DIR IDLE_POWER_SCOPE=idle_power_tb/bench/dut \
  IDLE_POWER_SECTOR_NETLIST=$OUT/netlist/pfe_sector.v IDLE_POWER_TOP_NETLIST=$OUT/netlist/kilifi_pfe.v \
  IDLE_POWER_SECTOR_SPEF=$OUT/spef/pfe_sector.spef IDLE_POWER_TOP_SPEF=$OUT/spef/kilifi_pfe.spef \
  taskset -c $CORES sta -no_init -exit scripts/idle_power.tcl > "$RUN_DIR/power.log" 2>&1 || true
elapsed "power"
grep -E '^(ungated|FIGURE|window|load|idle|u_sector|top) ' "$RUN_DIR/power.log" || true
! grep -q '^Error' "$RUN_DIR/power.log" || fail "$(grep -m1 '^Error' "$RUN_DIR/power.log")"
grep '^IDLE POWER FAIL' "$RUN_DIR/power.log" && exit 1
grep '^IDLE POWER PASS$' "$RUN_DIR/power.log" || fail "no verdict, see $RUN_DIR/power.log"
