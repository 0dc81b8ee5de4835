#!/bin/bash
# Flat timing of the routed top: setup at SS and hold at FF, one corner per OpenSTA session
set -u -o pipefail
cd "$(dirname "$0")/.."

FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-build/flow/kilifi_pfe_final/results/asap7/kilifi_pfe/eco/6_final.v}
FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-build/flow/kilifi_pfe_final/results/asap7/kilifi_pfe/eco/6_final.spef}
FLAT_SECTOR_NETLIST=${FLAT_SECTOR_NETLIST:-build/flow/sector_final_views/results/asap7/pfe_sector/base/6_final.v}
FLAT_SECTOR_SPEF=${FLAT_SECTOR_SPEF:-build/flow/sector_final_views/results/asap7/pfe_sector/base/6_final.spef}
FLAT_TIMING_OUT=${FLAT_TIMING_OUT:-build/flat_timing}
FLAT_TIMING_SDC=${FLAT_TIMING_SDC:-}
FLAT_UNANNOTATED_LIMIT=${FLAT_UNANNOTATED_LIMIT:-20}
FLAT_TIMEOUT=${FLAT_TIMEOUT:-1800}
SKEW_BUDGET=40
export FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SECTOR_NETLIST FLAT_SECTOR_SPEF FLAT_TIMING_OUT FLAT_TIMING_SDC \
  FLAT_UNANNOTATED_LIMIT

# inputs
missing=0
for input in "top netlist:$FLAT_TOP_NETLIST" "top SPEF:$FLAT_TOP_SPEF" \
  "partition netlist:$FLAT_SECTOR_NETLIST" "partition SPEF:$FLAT_SECTOR_SPEF" \
  "FLOW_HOME:${FLOW_HOME:-}/platforms/asap7/lib/NLDM"; do
  if [ ! -s "${input#*:}" ]; then
    echo "FLAT TIMING FAIL: missing ${input%%:*} ${input#*:}"
    missing=1
  fi
done
if [ -n "$FLAT_TIMING_SDC" ] && [ ! -s "$FLAT_TIMING_SDC" ]; then
  echo "FLAT TIMING FAIL: missing extra constraints $FLAT_TIMING_SDC"
  missing=1
fi
if ! command -v sta > /dev/null; then
  echo "FLAT TIMING FAIL: sta is not installed"
  missing=1
fi
[ $missing -eq 0 ] || exit 1

mkdir -p "$FLAT_TIMING_OUT"
rm -f "$FLAT_TIMING_OUT"/figures_*.txt "$FLAT_TIMING_OUT"/*.log

# Both corners run at once, one core each.
declare -A jobs
for corner in ss ff; do
  FLAT_CORNER=$corner timeout "$FLAT_TIMEOUT" \
    /usr/bin/time -f "elapsed %e s, peak memory %M kB" -o "$FLAT_TIMING_OUT/time_$corner.txt" \
    sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$FLAT_TIMING_OUT/sta_$corner.log" 2>&1 &
  jobs[$corner]=$!
done
failed=0
for corner in ss ff; do
  name=${corner^^}
  wait "${jobs[$corner]}"
  status=$?
  log=$FLAT_TIMING_OUT/sta_$corner.log
  grep '^FLAT TIMING FAIL' "$log" && failed=1
  if [ $status -eq 124 ]; then
    echo "FLAT TIMING FAIL: $name session ran past $FLAT_TIMEOUT s"
    failed=1
  elif [ $status -ne 0 ]; then
    error=$(grep -m1 '^Error' "$log")
    echo "FLAT TIMING FAIL: $name session exited with $status ${error:+($error)}, see $log"
    failed=1
  elif grep -q '^Error' "$log"; then
    echo "FLAT TIMING FAIL: $name session reported $(grep -m1 '^Error' "$log"), see $log"
    failed=1
  elif ! grep -qx "COMPLETE $corner" "$FLAT_TIMING_OUT/figures_$corner.txt" 2> /dev/null; then
    echo "FLAT TIMING FAIL: $name session left its figures unfinished, see $log"
    failed=1
  fi
  [ -s "$FLAT_TIMING_OUT/time_$corner.txt" ] && echo "$name session: $(cat "$FLAT_TIMING_OUT/time_$corner.txt")"
done
[ $failed -eq 0 ] || exit 1

# figures and table
cat "$FLAT_TIMING_OUT"/figures_ss.txt "$FLAT_TIMING_OUT"/figures_ff.txt | grep '^FIGURE' \
  > "$FLAT_TIMING_OUT/figures.txt"
cat "$FLAT_TIMING_OUT/figures.txt"
awk -v budget=$SKEW_BUDGET '
  BEGIN {
    directions["to_partition"] = "into the partition"
    directions["to_top"] = "out of the partition"
  }
  { value[$2] = $3 }
  END {
    printf "\n%-11s %7s %7s %7s %7s %15s %15s %9s %9s\n", "instance", "setup", "setup", "hold", "hold",
      "FF port clock", "FF spine clock", "FF skew", "FF skew"
    printf "%-11s %7s %7s %7s %7s %15s %15s %9s %9s\n", "", "in", "out", "in", "out", "min/max", "min/max",
      "in", "out"
    for (n = 0; n < 4; n++) {
      s = "u_sector_" n
      printf "%-11s %7.1f %7.1f %7.1f %7.1f %7.1f/%-7.1f %7.1f/%-7.1f %9.1f %9.1f\n", s,
        value["setup_slack_ss_" s "_to_partition"], value["setup_slack_ss_" s "_to_top"],
        value["hold_slack_ff_" s "_to_partition"], value["hold_slack_ff_" s "_to_top"],
        value["clock_ff_" s "_port_min"], value["clock_ff_" s "_port_max"],
        value["clock_ff_" s "_spine_min"], value["clock_ff_" s "_spine_max"],
        value["skew_ff_" s "_to_partition"], value["skew_ff_" s "_to_top"]
    }
    printf "\nWorst setup slack %.1f ps at SS, worst hold slack %.1f ps at FF.\n",
      value["setup_slack_ss"], value["hold_slack_ff"]
    for (n = 0; n < 4; n++) {
      for (direction in directions) {
        name = "skew_ff_u_sector_" n "_" direction
        if (value[name] > budget) {
          printf "u_sector_%d skew %s at FF is %.1f ps, beyond the %d ps that the port budgets allow.\n", n,
            directions[direction], value[name], budget
        }
      }
    }
  }' "$FLAT_TIMING_OUT/figures.txt" | tee "$FLAT_TIMING_OUT/summary.txt"

# verdict
# Per corner: the annotation count, the worst slack, then per instance two slacks, four clock
# figures and two skews.
count=$(grep -c '^FIGURE' "$FLAT_TIMING_OUT/figures.txt")
if [ "$count" -ne $((2 * (2 + 4 * 8))) ]; then
  echo "FLAT TIMING FAIL: $count figures, expected $((2 * (2 + 4 * 8)))"
  exit 1
fi
awk 'NF != 3 || $3 !~ /^-?[0-9]+(\.[0-9]+)?$/ { print "FLAT TIMING FAIL: figure line not understood: " $0; bad = 1 }
     END { exit bad }' "$FLAT_TIMING_OUT/figures.txt" || exit 1
awk '$2 ~ /^(setup|hold)_slack_/ && $3 < 0 {
       printf "FLAT TIMING FAIL: %s slack %s ps on %s\n", ($2 ~ /^setup/ ? "setup" : "hold"), $3, $2
       failed = 1
     }
     END { exit failed }' "$FLAT_TIMING_OUT/figures.txt" || exit 1
echo "FLAT TIMING PASS"
