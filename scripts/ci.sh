#!/usr/bin/env bash
# CI checks: each step passes or fails on its own, and the last line counts them
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/    /'
  fi
}

# signoff verdicts: PARTIAL and OPEN exit 0, FAIL and ERROR do not
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" -j 4 --out "build/ci/$name"
}

# The partition flow runs in the background while the function checks run.
( make place-sector NUM_CORES=8 > build/ci/flow_sector.log 2>&1; echo $? > build/ci/flow_sector.rc ) &
flow_job=$!

step own_tests tests/run_all.sh
signoff_step function_sector signoff/pfe_sector.toml --only lock,design,bench,coverage,mutants
signoff_step function_top signoff/kilifi_pfe.toml --only lock,design,bench,coverage,mutants

wait "$flow_job"
step flow_sector_place test "$(cat build/ci/flow_sector.rc 2>/dev/null)" = 0
step placed_sector make placed-check
step placed_check_detects make placed-check-detects
step floorplan_sector make floorplan-check
step floorplan_check_detects make floorplan-check-detects
step early_sector make early-sector
step early_top make early-top
step vt_share make vt-share
step scan_sector make scan-sector
step scan_sector_detects make scan-sector-detects
step scan_top make scan-top
step vt_share_detects make vt-share-detects

echo "$passed passed, $failed failed"
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
