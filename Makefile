SHELL := /bin/bash
CONFIG := signoff/nusakan_xip.toml
THREADS ?= 4

.PHONY: all ci bench function early reset-x reset-x-bad signoff clean

all: place

-include flow/flow.mk
-include model/model.mk
-include scripts/signoff.mk
-include scripts/views.mk
-include eco/ab.mk
-include tb/digits.mk

# FUNCTION
bench:
	signoff run $(CONFIG) --only lock,design,bench

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants

reset-x:
	scripts/check_reset_x.sh

# The check must fail on a design whose alarm register has no reset.
reset-x-bad:
	rm -rf build/reset_x_bad
	mkdir -p build/reset_x_bad
	cp -r rtl build/reset_x_bad/
	patch -s -d build/reset_x_bad -p1 < tests/cases/reset_x_alarm_without_reset.patch
	! OUT=build/reset_x_bad/run scripts/check_reset_x.sh $$(python3 -c 'import json; print(" ".join("build/reset_x_bad/" + f for f in json.load(open("design.json"))["files"]))')
	grep -q "^RESET-X FAIL" build/reset_x_bad/run/run.log

# AREA BY UNIT
# The rows of the specification's area tables, from a revision's synthesized netlist and its
# signed stage's netlist (AREA_BUILD: build/nusakan_xip or build/nusakan_xip_ab).
AREA_BUILD ?= build/nusakan_xip
AREA_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: area-by-unit
area-by-unit:
	python3 scripts/area_by_unit.py $(AREA_LIBERTY) $(AREA_BUILD)/synth.v $(AREA_BUILD)/$(SIGNOFF_STAGE).v

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

clean:
	rm -rf build/nusakan_xip build/signoff build/reset_x

# SCAN
.PHONY: check-scan check-scan-bad

check-scan:
	scripts/check_scan.sh

# The check must fail on a placed database whose chains 2 and 5 cross and whose clk_cfg chain
# has a flop on clk_core.
check-scan-bad:
	rm -rf build/scan_check_bad
	mkdir -p build/scan_check_bad
	SCAN_ODB=build/nusakan_xip/place.odb SCAN_REPORT=build/nusakan_xip/reports/scan_chains.txt \
	SCAN_BAD_ODB=build/scan_check_bad/broken.odb \
	$(OPENROAD) tests/cases/scan_broken_chains.tcl > build/scan_check_bad/edit.log 2>&1
	! OUT=build/scan_check_bad/run scripts/check_scan.sh build/scan_check_bad/broken.odb build/nusakan_xip/reports/scan_chains.txt
	grep -q "^SCAN FAIL" build/scan_check_bad/run/check.log
	grep -q "^SHIFT FAIL both clocks chain 2" build/scan_check_bad/run/check.log
	grep -q "^SHIFT FAIL clk_cfg alone chain 7" build/scan_check_bad/run/check.log
	grep -q "^TRACE FAIL chain 7: 1 flops not on clk_cfg" build/scan_check_bad/run/check.log
