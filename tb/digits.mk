# GHASH DIGITS
# The sign-off bench overrides no parameter, so it only sees the default GHASH_DIGIT. This
# target copies the RTL, changes the default in the copy, builds the bench with the sign-off's
# Verilator options and runs the list in DIGITS_RUNS with +ghash_digit, so that the
# scoreboard's release bound follows the digit.
DIGITS ?= 8 16
DIGITS_RTL ?= rtl
DIGITS_BUILD ?= build/bench_digits
DIGITS_RUNS ?= tb/runs_digits.txt
DIGITS_JOBS ?= 4
DIGITS_TIMEOUT ?= 120
DIGITS_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# The kit's clock gate model is a UDP, so the zero-delay model of the scan check stands in.
DIGITS_MODELS = tests/sg13g2_slgcp_1.v $(DIGITS_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(DIGITS_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(DIGITS_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Read when the recipe runs, from the sign-off's own lists
DIGITS_RTL_NAMES = $(shell python3 -c 'import json, os; print(" ".join(os.path.basename(f) for f in json.load(open("design.json"))["files"]))')
DIGITS_TB_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
DIGITS_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

DIGITS_VERILATOR = verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe \
	--prefix Vbench --top-module nusakan_xip_tb -o bench --x-initial unique --x-assign unique \
	--output-groups 4 --output-split-cfuncs 1000 -Itb

.PHONY: bench-digits bench-digits-build bench-digits-run

bench-digits: bench-digits-build
	@$(MAKE) --no-print-directory bench-digits-run

bench-digits-build:
	@test -n "$(PDK_ROOT)" || { echo "BENCH-DIGITS FAIL: PDK_ROOT is not set"; exit 1; }
	@for file in $(DIGITS_MODELS) $(DIGITS_RUNS); do \
		test -f $$file || { echo "BENCH-DIGITS FAIL: missing $$file"; exit 1; }; \
	done
	@for digit in $(DIGITS); do \
		dir=$(DIGITS_BUILD)/d$$digit; \
		rm -rf $$dir; mkdir -p $$dir; \
		cp -r $(DIGITS_RTL) $$dir/rtl; \
		sed -i -E "s/^(  parameter GHASH_DIGIT = )[0-9]+$$/\1$$digit/" $$dir/rtl/nusakan_xip.v; \
		grep -q -x "  parameter GHASH_DIGIT = $$digit" $$dir/rtl/nusakan_xip.v \
			|| { echo "BENCH-DIGITS FAIL: GHASH_DIGIT default not set to $$digit in $$dir/rtl/nusakan_xip.v"; exit 1; }; \
		echo "d = $$digit: building in $$dir"; \
		$(DIGITS_VERILATOR) --Mdir $$dir/obj $(DIGITS_MODELS) $(addprefix $$dir/rtl/,$(DIGITS_RTL_NAMES)) \
			$(DIGITS_TB_FILES) > $$dir/build.log 2>&1 \
			&& make -s -C $$dir/obj -f Vbench.mk -j $(DIGITS_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
			> $$dir/compile.log 2>&1 \
			|| { echo "BENCH-DIGITS FAIL: d = $$digit does not build (see $$dir/build.log and compile.log)"; exit 1; }; \
	done

# One line a run, then a summary. A run passes only when its last line is BENCH PASS and it
# printed no BENCH FAIL or %Error. Verilator's closing report (lines beginning "- ") is not
# the bench's, so it is left out of the last line. The runs of one digit go DIGITS_JOBS at a
# time.
bench-digits-run:
	@failed=0; total=0; \
	for digit in $(DIGITS); do \
		dir=$(DIGITS_BUILD)/d$$digit; \
		mkdir -p $$dir/runs; \
		index=0; \
		while read -r plusargs; do \
			[ -n "$$plusargs" ] || continue; \
			index=$$((index + 1)); \
			echo "$$index $$plusargs"; \
		done < $(DIGITS_RUNS) > $$dir/runs/list.txt; \
		[ -s $$dir/runs/list.txt ] || { echo "BENCH-DIGITS FAIL: no run in $(DIGITS_RUNS)"; exit 1; }; \
		while read -r index plusargs; do \
			echo "timeout $(DIGITS_TIMEOUT) prlimit --fsize=50000000 --core=0 --stack=1000000000 $$dir/obj/bench +verilator+seed+1 $$plusargs +period_ns=$(DIGITS_PERIOD) +ghash_digit=$$digit > $$dir/runs/$$index.log 2>&1"; \
		done < $$dir/runs/list.txt > $$dir/runs/commands.txt; \
		start=$$(date +%s); \
		xargs -P $(DIGITS_JOBS) -I{} -d '\n' bash -c '{}' < $$dir/runs/commands.txt; \
		seconds=$$(( $$(date +%s) - start )); \
		while read -r index plusargs; do \
			log=$$dir/runs/$$index.log; \
			total=$$((total + 1)); \
			if [ "$$(grep -v -E '^(- |$$)' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" $$log; then \
				verdict=PASS; \
			else \
				verdict=FAIL; failed=$$((failed + 1)); \
			fi; \
			echo "$$verdict d=$$digit $$plusargs ($$log)"; \
			[ $$verdict = PASS ] || grep -m 3 -E "^ERROR|BENCH FAIL|%Error" $$log | sed 's/^/    /'; \
			grep "^FIGURE" $$log | sed "s/^/    d=$$digit /"; \
		done < $$dir/runs/list.txt; \
		echo "d = $$digit: runs took $$seconds s"; \
	done; \
	if [ $$failed -eq 0 ]; then echo "BENCH-DIGITS PASS $$total runs at d = $(DIGITS)"; \
	else echo "BENCH-DIGITS FAIL $$failed of $$total runs at d = $(DIGITS)"; exit 1; fi
