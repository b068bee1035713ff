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

# The design file names the RTL (design_ab.json for revision ab).
RESET_X_DESIGN ?= design.json
RESET_X_CHECK ?= build/reset_x
RESET_X_LIST = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RESET_X_DESIGN)

reset-x:
	OUT=$(RESET_X_CHECK) RESET_X_DESIGN=$(RESET_X_DESIGN) scripts/check_reset_x.sh

# The check must fail on a design whose alarm register has no reset.
reset-x-bad:
	rm -rf $(RESET_X_CHECK)_bad
	mkdir -p $(RESET_X_CHECK)_bad/rtl
	files=$$($(RESET_X_LIST)) && cp $$files $(RESET_X_CHECK)_bad/rtl/
	patch -s -d $(RESET_X_CHECK)_bad -p1 --no-backup-if-mismatch < tests/cases/reset_x_alarm_without_reset.patch
	! OUT=$(RESET_X_CHECK)_bad/run scripts/check_reset_x.sh $(RESET_X_CHECK)_bad/rtl/*.v
	grep -q "^RESET-X FAIL" $(RESET_X_CHECK)_bad/run/run.log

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

# SCAN_ODB and SCAN_REPORT name the database and chain report. The shift runs on the
# signed stage, so the ECO round's cells are in the chains (an empty report name takes the
# base's, see the script).
SCAN_CHECK ?= build/scan_check
SCAN_ODB ?= $(FLOW_BUILD)/$(SIGNOFF_STAGE).odb
SCAN_REPORT ?=

check-scan:
	OUT=$(SCAN_CHECK) SCAN_ODB=$(SCAN_ODB) SCAN_REPORT=$(SCAN_REPORT) scripts/check_scan.sh

# The check must fail on a placed database whose chains 2 and 5 cross and whose clk_cfg chain
# has a flop on clk_core.
check-scan-bad:
	rm -rf $(SCAN_CHECK)_bad
	mkdir -p $(SCAN_CHECK)_bad
	SCAN_ODB=$(FLOW_BUILD)/place.odb SCAN_REPORT=$(FLOW_BUILD)/reports/scan_chains.txt \
	SCAN_BAD_ODB=$(SCAN_CHECK)_bad/broken.odb \
	$(OPENROAD) tests/cases/scan_broken_chains.tcl > $(SCAN_CHECK)_bad/edit.log 2>&1
	! OUT=$(SCAN_CHECK)_bad/run scripts/check_scan.sh $(SCAN_CHECK)_bad/broken.odb $(FLOW_BUILD)/reports/scan_chains.txt
	grep -q "^SCAN FAIL" $(SCAN_CHECK)_bad/run/check.log
	grep -q "^SHIFT FAIL both clocks chain 2" $(SCAN_CHECK)_bad/run/check.log
	grep -q "^SHIFT FAIL clk_cfg alone chain 7" $(SCAN_CHECK)_bad/run/check.log
	grep -q "^TRACE FAIL chain 7: 1 flops not on clk_cfg" $(SCAN_CHECK)_bad/run/check.log
