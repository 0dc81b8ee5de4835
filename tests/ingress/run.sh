#!/bin/sh
# Ingress latency probe. DESIGN names the design file (default: the frozen top), CASE the case file (default: the quiet one), OUT the build folder.
# NETLIST=1 simulates the routed netlists named by SECTOR_NETLIST and TOP_NETLIST (default: the final ones) instead of the RTL.
set -e
cd "$(dirname "$0")/../.."
CASE=${CASE:-tests/cases/ingress/quiet.hex}
DESIGN=${DESIGN:-designs/kilifi_pfe.json}
NETLIST=${NETLIST:-0}

if [ "$NETLIST" = 1 ]; then
  OUT=${OUT:-build/tests/ingress_gates}
  mkdir -p "$OUT"
  . tests/gates/netlists.sh
  # shellcheck disable=SC2086
  iverilog -g2012 -DNETLIST -o "$OUT/ingress_probe_tb.vvp" -s ingress_probe_tb tests/ingress/ingress_probe_tb.sv \
    $GATE_FILES 2> "$OUT/compile.log" || { cat "$OUT/compile.log"; exit 1; }
  # The flat probe takes about a minute, so one still going after an hour is stopped and fails.
  SIM="timeout 3600 taskset -c $GATE_CPUS vvp"
else
  OUT=${OUT:-build/tests/ingress}
  STDCELL=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  mkdir -p "$OUT"

  FILES=$(python3 -c "import json; print(' '.join(json.load(open('$DESIGN'))['files']))")
  iverilog -g2012 -o "$OUT/ingress_probe_tb.vvp" -s ingress_probe_tb "$STDCELL" tests/ingress/ingress_probe_tb.sv \
    sim/models/fakeram_256x128.v sim/models/fakeram_256x64.v sim/models/fakeram7_256x32.v $FILES \
    2> "$OUT/compile.log" || { cat "$OUT/compile.log"; exit 1; }
  SIM=vvp
fi
$SIM -n "$OUT/ingress_probe_tb.vvp" +case="$CASE" | tee "$OUT/ingress_probe_tb.log"

# every sector measured, and nothing failed
if [ "$(grep -c '^ingress_cycles sector [0-3]: [0-9]*$' "$OUT/ingress_probe_tb.log")" -eq 4 ] \
   && grep -q '^PASS$' "$OUT/ingress_probe_tb.log" && ! grep -q FAIL "$OUT/ingress_probe_tb.log"; then
  exit 0
fi
echo FAIL
exit 1
