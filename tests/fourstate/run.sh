#!/bin/sh
# Four-state simulation of kilifi_pfe in Icarus. DESIGN names the design file (default: the frozen top), CASE the case file (default: the minimum reset), OUT the build folder.
# NETLIST=1 simulates the routed netlists named by SECTOR_NETLIST and TOP_NETLIST (default: the final ones) instead of the RTL.
set -e
cd "$(dirname "$0")/../.."
CASE=${CASE:-tests/cases/fourstate/minimum_reset.hex}
DESIGN=${DESIGN:-designs/kilifi_pfe.json}
NETLIST=${NETLIST:-0}

if [ "$NETLIST" = 1 ]; then
  OUT=${OUT:-build/tests/fourstate_gates}
  mkdir -p "$OUT"
  . tests/gates/netlists.sh
  # shellcheck disable=SC2086
  iverilog -g2012 -DNETLIST -o "$OUT/fourstate_tb.vvp" -s fourstate_tb tests/fourstate/fourstate_tb.sv $GATE_FILES \
    2> "$OUT/compile.log" || { cat "$OUT/compile.log"; exit 1; }
  # The flat run takes about 17 minutes, so one still going after three hours is stopped and fails.
  SIM="timeout 10800 taskset -c $GATE_CPUS vvp"
else
  OUT=${OUT:-build/tests/fourstate}
  STDCELL=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  mkdir -p "$OUT"

  # The kit's cell file is read as installed, for the clock gate's latch primitive.
  FILES=$(python3 -c "import json; print(' '.join(json.load(open('$DESIGN'))['files']))")
  iverilog -g2012 -o "$OUT/fourstate_tb.vvp" -s fourstate_tb "$STDCELL" tests/fourstate/fourstate_tb.sv \
    sim/models/fakeram_256x128.v sim/models/fakeram_256x64.v sim/models/fakeram7_256x32.v $FILES \
    2> "$OUT/compile.log" || { cat "$OUT/compile.log"; exit 1; }
  SIM=vvp
fi
$SIM -n "$OUT/fourstate_tb.vvp" +case="$CASE" | tee "$OUT/fourstate_tb.log"

if grep -q '^PASS$' "$OUT/fourstate_tb.log" && ! grep -q FAIL "$OUT/fourstate_tb.log"; then
  exit 0
fi
echo FAIL
exit 1
