#!/usr/bin/env bash
# Both levels and the RCS-gate ECO from RTL to GDS, the four sign-off runs, and the project's own
# checks on the routed databases. Thread counts are pinned, so that a run repeats exactly: the
# partition and the top build on 8 threads, the ECO partition on 4 beside the top; sign-off runs
# on 4 or 8. SIGNOFF_FLAGS adds flags to every sign-off run (--release for a release).
# A step that fails counts as open when its key stands in signoff/pending.
#
# Lanes that share nothing run side by side:
#   partition to GDS, repair round and views (8 threads)
#   then  top to GDS and repair round (8; its second round on 14), then at once the top's
#         sign-off (8) beside the top's checks and hand-off views
#      |  partition sign-off (3) and checks
#      |  ECO partition to GDS, repair round and views (4), its sign-off (3), then, once the top
#         is built too, the ECO top (4), its sign-off (5) beside the ECO's checks and hand-off
#         views
# The own tests run last, on the frozen tree and on the ECO's copy of it.
set -u
cd "$(dirname "$0")/.."

# SIGNOFF_ALL_FROM=checks starts at the sign-off runs of the top and the ECO top and the checks
# after them, on the databases already built, in a folder of its own.
from=${SIGNOFF_ALL_FROM:-build}
out=build/signoff_all
[ "$from" = checks ] && out=build/signoff_all_checks
rm -rf "$out"
mkdir -p "$out"
flags=${SIGNOFF_FLAGS:-}

pending() {
  grep -q "^$1[[:space:]]" signoff/pending
}

# step NAME KEY COMMAND...: runs the command, logs it to NAME.log and writes its verdict to
# NAME.result. Returns non-zero when it failed and is not pending.
step() {
  local name=$1 key=$2
  shift 2
  local log=$out/$name.log start=$SECONDS verdict status=0
  echo "$(date -u +%H:%M:%S) start $name" >> "$out/timeline.txt"
  if "$@" > "$log" 2>&1; then
    verdict="PASS  $name"
  elif [ -n "$key" ] && pending "$key"; then
    verdict="OPEN  $name, listed in signoff/pending as $key"
  else
    verdict="FAIL  $name"
    status=1
  fi
  echo "$verdict ($((SECONDS - start)) s)" > "$out/$name.result"
  echo "$(date -u +%H:%M:%S) end $name: ${verdict%% *}" >> "$out/timeline.txt"
  return $status
}

# skipped NAME REASON: a step that could not run because an earlier one failed
skipped() {
  echo "FAIL  $1, not run: $2" > "$out/$1.result"
}

sector_final=build/flow/sector_final_views/results/asap7/pfe_sector/base
top_final=build/flow/kilifi_pfe_final/results/asap7/kilifi_pfe/repair
eco_views=build/flow/sector_eco_views/results/asap7/pfe_sector/base
eco_top=build/flow/kilifi_pfe_eco/results/asap7/kilifi_pfe/repair
signoff_run() {
  # shellcheck disable=SC2086
  signoff run "$@" $flags
}

# lane: the top to GDS and its repair round
lane_top() {
  step top_gds "" make repair-top TOP_CORES=8
}

# lane: the partition's sign-off and checks
lane_partition() {
  step signoff_partition "" signoff_run signoff/pfe_sector.toml -j 3 --out build/signoff_sector
  step scan_partition "" make scan-sector SCAN_SECTOR_ODB=$sector_final/6_final.odb SCAN_CPUS=12-13
  step floorplan_partition "" make floorplan-check
}

# lane: the ECO partition to GDS, its repair round and views, and its sign-off
lane_eco_partition() {
  if step eco_partition_gds "" make eco-sector eco-repair-sector eco-views-sector NUM_CORES=4; then
    step signoff_eco_partition "" signoff_run signoff/pfe_sector_eco.toml -j 3 --out build/signoff_sector_eco
  else
    skipped signoff_eco_partition "the ECO partition did not build"
  fi
}

# lane: the top's sign-off, and beside it the checks, which read the routed databases only
lane_top_checks() {
  step signoff_top "" signoff_run signoff/kilifi_pfe.toml -j 8 --out build/signoff_top &
  step scan_top "" make scan-top SCAN_TOP_ODB=$top_final/6_final.odb SCAN_CPUS=8-11
  step fourstate_gates "" make fourstate-gates SECTOR_NETLIST=$sector_final/6_final.v TOP_NETLIST=$top_final/6_final.v
  step ingress_gates "" make ingress-gates SECTOR_NETLIST=$sector_final/6_final.v TOP_NETLIST=$top_final/6_final.v
  step flat_timing flat_timing make flat-timing
  step idle_power idle_power_pct make -f tests/power/power.mk idle-power \
    SECTOR_NETLIST=$sector_final/6_final.v SECTOR_SPEF=$sector_final/6_final.spef \
    TOP_NETLIST=$top_final/6_final.v TOP_SPEF=$top_final/6_final.spef
  step hold_buffers "" make hold-buffers
  step vt_share "" make vt-share-final
  step placed_final "" make placed-check-final
  step handoff "" make collect-handoff
  wait
}

# lane: the ECO top, its sign-off and the ECO's checks
lane_eco_top() {
  if step eco_top_gds "" make eco-top TOP_CORES=4; then
    step signoff_eco_top "" signoff_run signoff/kilifi_pfe_eco.toml -j 5 --out build/signoff_top_eco &
  else
    skipped signoff_eco_top "the ECO top did not build"
  fi
  step eco_changes "" make eco-changes
  step eco_floorplan "" make eco-floorplan-check
  step scan_eco_partition "" make scan-sector SCAN_SECTOR_ODB=$eco_views/6_final.odb SCAN_CPUS=14
  step fourstate_gates_eco "" make fourstate-gates GATES_OUT=build/tests/eco GATE_CPUS=14 \
    SECTOR_NETLIST=$eco_views/6_final.v TOP_NETLIST=$eco_top/6_final.v
  step ingress_gates_eco "" make ingress-gates GATES_OUT=build/tests/eco GATE_CPUS=14 \
    SECTOR_NETLIST=$eco_views/6_final.v TOP_NETLIST=$eco_top/6_final.v
  step flat_timing_eco flat_timing_eco env FLAT_TOP_NETLIST=$eco_top/6_final.v FLAT_TOP_SPEF=$eco_top/6_final.spef \
    FLAT_SECTOR_NETLIST=$eco_views/6_final.v FLAT_SECTOR_SPEF=$eco_views/6_final.spef FLAT_JOBS=2 \
    FLAT_TIMING_OUT=build/flat_timing_eco scripts/flat_timing.sh
  step idle_power_eco idle_power_pct make -f tests/power/power.mk idle-power IDLE_POWER_OUT=build/idle_power_eco \
    SECTOR_NETLIST=$eco_views/6_final.v SECTOR_SPEF=$eco_views/6_final.spef \
    TOP_NETLIST=$eco_top/6_final.v TOP_SPEF=$eco_top/6_final.spef
  step vt_share_eco "" make vt-share-final VT_BUILD=build/flow/vt_eco \
    SECTOR_FINAL_VIEW_RESULTS=$eco_views TOP_REPAIR_RESULTS=$eco_top
  step placed_final_eco "" make placed-check-final SECTOR_FINAL_VIEW_RESULTS=$eco_views TOP_REPAIR_RESULTS=$eco_top
  step handoff_eco "" make handoff-eco
  wait
}

# waits until the named step has a verdict
await_step() {
  while [ ! -f "$out/$1.result" ]; do
    sleep 20
  done
}

# The hand-off scripts that both designs' hand-off steps share are written once, before the lanes
# that may run those steps side by side.
make --no-print-directory "$PWD/build/handoff/work/write_sdc.tcl" "$PWD/build/handoff/work/read_sdc.tcl" \
  > "$out/handoff_scripts.log" 2>&1

order=(partition_gds top_gds signoff_partition scan_partition floorplan_partition eco_partition_gds
  signoff_top scan_top fourstate_gates ingress_gates flat_timing idle_power hold_buffers vt_share
  placed_final handoff eco_top_gds signoff_eco_partition signoff_eco_top eco_changes eco_floorplan
  scan_eco_partition fourstate_gates_eco ingress_gates_eco flat_timing_eco idle_power_eco vt_share_eco
  placed_final_eco handoff_eco own_tests)

passed_step() {
  [ -f "$out/$1.result" ] && grep -q '^PASS' "$out/$1.result"
}

if [ "$from" = checks ]; then
  order=(signoff_top scan_top fourstate_gates ingress_gates flat_timing idle_power hold_buffers vt_share
    placed_final handoff eco_top_gds signoff_eco_top eco_changes eco_floorplan scan_eco_partition
    fourstate_gates_eco ingress_gates_eco flat_timing_eco idle_power_eco vt_share_eco placed_final_eco
    handoff_eco own_tests)
  lane_top_checks &
  lane_eco_top &
  wait
elif step partition_gds "" make views-sector NUM_CORES=8; then
  (
    lane_top
    if passed_step top_gds; then
      lane_top_checks
    fi
  ) &
  lane_partition &
  (
    lane_eco_partition
    await_step top_gds
    if passed_step top_gds && passed_step eco_partition_gds; then
      lane_eco_top
    fi
  ) &
  wait
fi
step own_tests "" sh -c 'make eco-tree && ECO=1 tests/run_all.sh'

passed=0
open=0
failed=0
for name in "${order[@]}"; do
  if [ ! -f "$out/$name.result" ]; then
    echo "FAIL  $name, not run: an earlier step failed" > "$out/$name.result"
  fi
  line=$(cat "$out/$name.result")
  echo "$line"
  case $line in
    PASS*) passed=$((passed + 1)) ;;
    OPEN*) open=$((open + 1)) ;;
    *) failed=$((failed + 1)); tail -n 15 "$out/$name.log" 2>/dev/null | sed 's/^/    /' ;;
  esac
done
for report in build/signoff_sector build/signoff_top build/signoff_sector_eco build/signoff_top_eco; do
  if [ -f "$report/report.json" ]; then
    python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); print(r["name"], r["verdict"])' "$report/report.json"
  fi
done
echo "timeline (UTC):"
sed 's/^/  /' "$out/timeline.txt"
echo "$passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
