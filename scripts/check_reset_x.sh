#!/bin/bash
set -euo pipefail

OUT=${OUT:-build/reset_x}
mkdir -p "$OUT"
rm -f "$OUT/run.log"

SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# RTL
# The files given as arguments, or else those of the design file RESET_X_DESIGN (design.json
# for the base, design_ab.json for revision ab)
if [ $# -gt 0 ]; then
  SOURCES=("$@")
else
  DESIGN_FILE=${RESET_X_DESIGN:-design.json}
  LIST=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$DESIGN_FILE") \
    || { echo "RESET-X FAIL cannot read $DESIGN_FILE"; exit 1; }
  SOURCES=($LIST)
fi
[ ${#SOURCES[@]} -gt 0 ] || { echo "RESET-X FAIL no RTL files"; exit 1; }
for file in "${SOURCES[@]}"; do
  [ -f "$file" ] || { echo "RESET-X FAIL missing $file"; exit 1; }
done
echo "RTL ${SOURCES[*]}" | tee "$OUT/sources.txt"

iverilog -g2005 -DFUNCTIONAL -o "$OUT/reset_x.vvp" -s reset_x_tb \
  tests/reset_x_tb.v "${SOURCES[@]}" \
  "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" 2> "$OUT/compile.log" || { cat "$OUT/compile.log"; exit 1; }

timeout 300 vvp -n "$OUT/reset_x.vvp" | tee "$OUT/run.log"
grep -q "^RESET-X PASS" "$OUT/run.log"
