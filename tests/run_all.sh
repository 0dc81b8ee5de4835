#!/bin/sh
# The project's own checks beside signoff. OUT sets the build folder; ECO=1 adds the RCS-gate ECO's runs, METAL=1 the metal-only ECO's.
cd "$(dirname "$0")/.."
OUT=${OUT:-build/tests}
mkdir -p "$OUT"
passed=0
failed=0

# run NAME COMMAND...: the check must pass
run() {
  name=$1
  shift
  if "$@" > "$OUT/$name.log" 2>&1; then
    echo "PASS  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (see $OUT/$name.log)"
    failed=$((failed + 1))
  fi
}

# reject NAME PATTERN COMMAND...: on a bad input the check must fail, for the reason in PATTERN
reject() {
  name=$1
  pattern=$2
  shift 2
  if ! "$@" > "$OUT/$name.log" 2>&1 && grep -q "$pattern" "$OUT/$name.log"; then
    echo "PASS  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (see $OUT/$name.log)"
    failed=$((failed + 1))
  fi
}

run model python3 tests/test_model.py
run sram env OUT="$OUT/sram" tests/sram/run.sh
run ingress env OUT="$OUT/ingress" tests/ingress/run.sh
reject ingress_rejects_queued_word 'FAIL: 4 sectors over 10 cycles' \
  env OUT="$OUT/ingress_queued" CASE=tests/cases/ingress/queued.hex tests/ingress/run.sh
run station_margin env OUT="$OUT/station_margin" tests/station_margin/run.sh
reject station_margin_rejects_north_3 'FAIL: sector 1 keeps 1 words at a take' \
  env OUT="$OUT/station_margin_north_3" MARGINS="1 3" tests/station_margin/run.sh
run fourstate env OUT="$OUT/fourstate" tests/fourstate/run.sh
reject fourstate_rejects_missing_reset 'cycles with an unknown control output' \
  env OUT="$OUT/fourstate_no_reset" CASE=tests/cases/fourstate/no_reset.hex tests/fourstate/run.sh
# The four-state run and the ingress probe on the RCS-gate ECO's copy of the tree (make eco-tree),
# with ECO=1, and the gate's top cases on the frozen RTL, where they must fail. A missing copy
# fails them. The top cases pass on the ECO top in its sign-off bench.
if [ "${ECO:-0}" = 1 ]; then
  run ingress_eco env DESIGN=designs/kilifi_pfe_eco.json OUT="$OUT/ingress_eco" tests/ingress/run.sh
  reject ingress_eco_rejects_queued_word 'FAIL: 4 sectors over 10 cycles' \
    env DESIGN=designs/kilifi_pfe_eco.json OUT="$OUT/ingress_eco_queued" CASE=tests/cases/ingress/queued.hex tests/ingress/run.sh
  run fourstate_eco env DESIGN=designs/kilifi_pfe_eco.json OUT="$OUT/fourstate_eco" tests/fourstate/run.sh
  reject fourstate_eco_rejects_missing_reset 'cycles with an unknown control output' \
    env DESIGN=designs/kilifi_pfe_eco.json OUT="$OUT/fourstate_eco_no_reset" CASE=tests/cases/fourstate/no_reset.hex tests/fourstate/run.sh
  reject rcs_gate_rejects_frozen_rtl 'features [0-9a-f]*, expected' \
    env DESIGN=designs/kilifi_pfe.json OUT="$OUT/rcs_gate_frozen" tests/rcs_gate/run.sh
  reject rcs_gate_order_rejects_frozen_rtl 'features [0-9a-f]*, expected' \
    env DESIGN=designs/kilifi_pfe.json TEST=rcs_gate_order OUT="$OUT/rcs_gate_order_frozen" tests/rcs_gate/run.sh
fi
# The model tests, the four-state run, the ingress probe and the rounding case on the metal-ECO
# copy of the tree (make metal-tree), with METAL=1. A missing copy fails them.
if [ "${METAL:-0}" = 1 ]; then
  run model_metal python3 build/metal/tree/tests/test_model.py
  run ingress_metal env DESIGN=designs/kilifi_pfe_metal.json OUT="$OUT/ingress_metal" tests/ingress/run.sh
  reject ingress_metal_rejects_queued_word 'FAIL: 4 sectors over 10 cycles' \
    env DESIGN=designs/kilifi_pfe_metal.json OUT="$OUT/ingress_metal_queued" CASE=tests/cases/ingress/queued.hex tests/ingress/run.sh
  run fourstate_metal env DESIGN=designs/kilifi_pfe_metal.json OUT="$OUT/fourstate_metal" tests/fourstate/run.sh
  reject fourstate_metal_rejects_missing_reset 'cycles with an unknown control output' \
    env DESIGN=designs/kilifi_pfe_metal.json OUT="$OUT/fourstate_metal_no_reset" CASE=tests/cases/fourstate/no_reset.hex tests/fourstate/run.sh
  run rounding_metal env OUT="$OUT/rounding_metal" tests/rounding/run.sh
  reject rounding_rejects_rcs_gate_rtl 'features [0-9a-f]*, expected' \
    env DESIGN=designs/kilifi_pfe_eco.json OUT="$OUT/rounding_rcs_gate" tests/rounding/run.sh
fi
reject ir_map_rejects_missing_columns 'has no column' \
  python3 scripts/ir_map.py tests/cases/ir/no_columns.csv 0.7 "$OUT/ir_map_bad.png"

grep -h "^ingress_cycles" "$OUT/ingress.log" 2>/dev/null
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
