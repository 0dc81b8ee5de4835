#!/bin/sh
# SRAM wrapper test. MODELS picks the macro models (default: the project's), OUT the build folder.
set -e
cd "$(dirname "$0")/../.."
MODELS=${MODELS:-sim/models}
OUT=${OUT:-build/tests/sram}
mkdir -p "$OUT"

iverilog -g2012 -o "$OUT/pfe_sram_tb.vvp" -s pfe_sram_tb \
  "$MODELS/fakeram_256x128.v" "$MODELS/fakeram_256x64.v" "$MODELS/fakeram7_256x32.v" \
  rtl/sram/pfe_sram_256x128.sv rtl/sram/pfe_sram_256x64.sv rtl/sram/pfe_sram_256x32.sv \
  tests/sram/pfe_sram_tb.sv
vvp -n "$OUT/pfe_sram_tb.vvp" | tee "$OUT/pfe_sram_tb.log"

if grep -q '^PASS$' "$OUT/pfe_sram_tb.log" && ! grep -q FAIL "$OUT/pfe_sram_tb.log"; then
  exit 0
fi
echo FAIL
exit 1
