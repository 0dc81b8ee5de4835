#!/bin/sh
# Spine station margins: a back-to-back stream into each sector must leave the partition at least
# MIN_WORDS words in its input FIFO whenever its scatter takes a detection.
# MARGINS="south north" rebuilds the top with other margins, to find them (default: the RTL's own).
set -e
cd "$(dirname "$0")/../.."
OUT=${OUT:-build/tests/station_margin}
MIN_WORDS=${MIN_WORDS:-2}
STDCELL=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$OUT"

TOP=rtl/top/kilifi_pfe.sv
if [ -n "${MARGINS:-}" ]; then
  set -- $MARGINS
  sed -e "s/SOUTH_MARGIN = [0-9]*;/SOUTH_MARGIN = $1;/" -e "s/NORTH_MARGIN = [0-9]*;/NORTH_MARGIN = $2;/" \
    rtl/top/kilifi_pfe.sv > "$OUT/kilifi_pfe.sv"
  TOP=$OUT/kilifi_pfe.sv
fi
FILES=$(python3 -c "import json; print(' '.join(json.load(open('designs/kilifi_pfe.json'))['files']))" \
  | sed "s#rtl/top/kilifi_pfe.sv#$TOP#")
# shellcheck disable=SC2086
iverilog -g2012 -o "$OUT/margin_tb.vvp" -s margin_tb "$STDCELL" tests/station_margin/margin_tb.sv \
  sim/models/fakeram_256x128.v sim/models/fakeram_256x64.v sim/models/fakeram7_256x32.v $FILES \
  2> "$OUT/compile.log" || { cat "$OUT/compile.log"; exit 1; }

status=0
for sector in 0 1 2 3; do
  vvp -n "$OUT/margin_tb.vvp" +sector=$sector > "$OUT/sector_$sector.log"
  line=$(grep "^sector $sector:" "$OUT/sector_$sector.log") || { echo "FAIL: sector $sector gave no result"; exit 1; }
  echo "$line"
  fewest=$(echo "$line" | sed -n 's/.*fewest words at a take \([0-9]*\),.*/\1/p')
  [ -n "$fewest" ] || { echo "FAIL: unparsed line"; exit 1; }
  if [ "$fewest" -lt "$MIN_WORDS" ]; then
    echo "FAIL: sector $sector keeps $fewest words at a take, below $MIN_WORDS"
    status=1
  fi
done
[ $status = 0 ] && echo PASS
exit $status
