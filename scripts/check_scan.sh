#!/bin/bash
set -uo pipefail

# The arguments, or else SCAN_ODB and SCAN_REPORT, name the database and chain report.
# Without them the check reads the base's build: its final stage, or its placement before
# routing.
DESIGN_BUILD=build/nusakan_xip
if [ -f $DESIGN_BUILD/final.odb ]; then ODB=$DESIGN_BUILD/final.odb; else ODB=$DESIGN_BUILD/place.odb; fi
ODB=${1:-${SCAN_ODB:-$ODB}}
REPORT=${2:-${SCAN_REPORT:-$DESIGN_BUILD/reports/scan_chains.txt}}
OUT=${OUT:-build/scan_check}
SEED=${SEED:-1}

mkdir -p "$OUT"
rm -rf "$OUT/obj"
rm -f "$OUT/nusakan_xip.v" "$OUT/cells.v" "$OUT"/*.log
LOG=$OUT/check.log

say() { echo "$*" | tee -a "$LOG"; }
fail() { say "SCAN FAIL $*"; exit 1; }

# INPUTS
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
CELL_LIBERTY=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for tool in openroad yosys verilator; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
for file in "$ODB" "$REPORT" "$CELL_LIBERTY" tests/scan_shift_tb.sv tests/sg13g2_slgcp_1.v \
            "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
            "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -f "$file" ] || fail "missing $file"
done
say "database $ODB, chain report $REPORT"

# CHAIN REPORT
# Every line is a chain index and a flop, and all eight chains must have flops.
bad_line=$(grep -n -v -E '^[0-7] [^ ]+$' "$REPORT" | head -n 1)
[ -z "$bad_line" ] || fail "unparsed line in $REPORT: $bad_line"
LENGTHS=()
PLUSARGS=()
for chain in 0 1 2 3 4 5 6 7; do
  length=$(grep -c "^$chain " "$REPORT")
  [ "$length" -gt 0 ] || fail "chain $chain has no flops in $REPORT"
  LENGTHS+=("$length")
  PLUSARGS+=("+length$chain=$length")
done
LENGTH_LIST=$(IFS=,; echo "${LENGTHS[*]}")
say "reported lengths $LENGTH_LIST"

# NETLIST AND TRACE
SCAN_ODB=$ODB SCAN_REPORT=$REPORT SCAN_OUT=$OUT \
  timeout 300 openroad -no_init -threads 4 -exit scripts/check_scan.tcl > "$OUT/trace.log" 2>&1
trace_status=$?
grep -E '^TRACE' "$OUT/trace.log" | tee -a "$LOG"
[ -s "$OUT/nusakan_xip.v" ] || fail "openroad wrote no netlist (see $OUT/trace.log)"

# CELL MODELS
timeout 300 yosys -q -p "read_liberty -ignore_miss_func $CELL_LIBERTY; write_verilog -noattr $OUT/cells.v" \
  > "$OUT/cells.log" 2>&1 || fail "yosys could not model the cells (see $OUT/cells.log)"

# SIMULATION
timeout 600 verilator --binary --timing -j 4 --threads 1 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module scan_shift_tb --Mdir "$OUT/obj" \
  tests/scan_shift_tb.sv "$OUT/nusakan_xip.v" "$OUT/cells.v" tests/sg13g2_slgcp_1.v \
  "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$OUT/verilator.log" 2>&1 \
  || fail "verilator build failed (see $OUT/verilator.log)"
timeout 300 "$OUT/obj/Vscan_shift_tb" "${PLUSARGS[@]}" +seed=$SEED > "$OUT/shift.log" 2>&1
shift_status=$?
grep -E '^SHIFT' "$OUT/shift.log" | tee -a "$LOG"

# RESULT
problems=()
[ $trace_status -eq 0 ] && grep -q '^TRACE PASS$' "$OUT/trace.log" || problems+=("chain trace failed")
[ $shift_status -eq 0 ] && grep -q '^SHIFT PASS' "$OUT/shift.log" || problems+=("shift simulation failed")
[ ${#problems[@]} -eq 0 ] || fail "$(IFS=,; echo "${problems[*]}" | sed 's/,/, /g') (logs in $OUT)"
say "SCAN PASS chains=8 lengths=$LENGTH_LIST"
