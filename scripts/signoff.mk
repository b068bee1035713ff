LAYOUT_CHECK ?= build/layout_check
CHECK_DB ?= $(FLOW_BUILD)/$(SIGNOFF_STAGE).odb
CHECK_GDS ?= $(FLOW_BUILD)/$(SIGNOFF_STAGE).gds
CHECK_SPEF ?= $(FLOW_BUILD)/$(SIGNOFF_STAGE).spef
KLAYOUT ?= klayout -b

.PHONY: check-layout check-layout-bad check-topmetal2 check-topmetal2-bad check-clock-slew check-clock-plan check-clock-plan-bad

# LAYOUT
check-layout:
	@mkdir -p $(LAYOUT_CHECK)
	set -o pipefail; CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_layout.tcl 2>&1 | tee $(LAYOUT_CHECK)/layout.log

# The check must fail on a finished layout with its utilization limit lowered to 10%, channel
# C1 overfilled, a signal wire up to TopMetal2, a VDD stripe and a port pin on TopMetal2, and
# on a database that does not exist.
check-layout-bad:
	rm -rf $(LAYOUT_CHECK)/bad
	mkdir -p $(LAYOUT_CHECK)/bad
	! CHECK_DB=$(CHECK_DB) $(OPENROAD) tests/cases/check_layout_bad.tcl > $(LAYOUT_CHECK)/bad/layout.log 2>&1
	grep -E "^(PASS|FAIL|LAYOUT)" $(LAYOUT_CHECK)/bad/layout.log
	grep -q -E "^FAIL utilization: .*, limit 10\.0%$$" $(LAYOUT_CHECK)/bad/layout.log
	grep -q -E "^FAIL density_C1: .*, limit 70\.0%$$" $(LAYOUT_CHECK)/bad/layout.log
	grep -q -E "^FAIL signal_layers: .*TopMetal1 1, TopMetal2 1, .*, 4 above Metal5$$" $(LAYOUT_CHECK)/bad/layout.log
	grep -q -E "^FAIL topmetal2: 2 signal and 1 supply shapes, 1 port and 0 cell pins on TopMetal2" $(LAYOUT_CHECK)/bad/layout.log
	grep -q -E "^LAYOUT FAIL [0-9]+$$" $(LAYOUT_CHECK)/bad/layout.log
	! CHECK_DB=$(LAYOUT_CHECK)/bad/missing.odb $(OPENROAD) scripts/check_layout.tcl > $(LAYOUT_CHECK)/bad/missing.log 2>&1
	grep -q -E "^FAIL database: no file" $(LAYOUT_CHECK)/bad/missing.log

# TOPMETAL2
# KLayout runs the check in batch mode, with the GDS and the report file as -rd variables.
check-topmetal2:
	@mkdir -p $(LAYOUT_CHECK)
	$(KLAYOUT) -r scripts/check_topmetal2.py -rd gds=$(CHECK_GDS) -rd report=$(LAYOUT_CHECK)/topmetal2.txt

# The check must count the eleven TopMetal2 shapes and the label of the test case, and find
# exactly its two TM2.bR gaps.
check-topmetal2-bad:
	rm -rf $(LAYOUT_CHECK)/topmetal2_bad
	mkdir -p $(LAYOUT_CHECK)/topmetal2_bad
	$(KLAYOUT) -r tests/cases/topmetal2_bad.py -rd gds=$(CHECK_GDS) -rd out=$(LAYOUT_CHECK)/topmetal2_bad/bad.gds
	! $(KLAYOUT) -r scripts/check_topmetal2.py -rd gds=$(LAYOUT_CHECK)/topmetal2_bad/bad.gds -rd report=$(LAYOUT_CHECK)/topmetal2_bad/report.txt
	grep -q -E "^FAIL topmetal2_shapes: drawing 134/0 11, text 134/25 1, limit 0$$" $(LAYOUT_CHECK)/topmetal2_bad/report.txt
	grep -q -E "^FAIL tm2_br: 2 gaps " $(LAYOUT_CHECK)/topmetal2_bad/report.txt
	! $(KLAYOUT) -r scripts/check_topmetal2.py -rd gds=$(LAYOUT_CHECK)/topmetal2_bad/missing.gds -rd report=$(LAYOUT_CHECK)/topmetal2_bad/missing.txt
	grep -q -E "^FAIL gds: cannot read" $(LAYOUT_CHECK)/topmetal2_bad/missing.txt

# CLOCK SLEW
# The specification asks for the slew on clock paths to be measured only where the SDC limits
# it (set_max_transition -clock_path). Our constraints set no such limit, so nothing is
# measured, and this target fails as soon as one appears so that the measurement cannot go
# missing unnoticed. Continued lines are joined first.
check-clock-slew:
	@ls constraints/*.sdc > /dev/null
	@if sed -e ':join' -e '/\\$$/N' -e 's/\\\n//' -e 't join' constraints/* | grep -n -E "set_max_transition.*-clock_path"; then \
		echo "CLOCK SLEW FAIL: the constraints limit the clock-path slew, which no check measures"; exit 1; \
	else \
		echo "CLOCK SLEW PASS: no set_max_transition -clock_path in constraints/"; \
	fi

# CLOCK PLAN
# One session a corner. The budgets hold at the slow corner, and the typical and fast corners
# are reported.
CLOCK_PLAN_CHECK ?= build/clock_plan_check

check-clock-plan:
	@mkdir -p $(CLOCK_PLAN_CHECK)
	@failed=0; for corner in slow typical fast; do \
		CLOCK_CORNER=$$corner CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) $(OPENROAD) scripts/check_clock_plan.tcl \
			> $(CLOCK_PLAN_CHECK)/$$corner.log 2>&1 || failed=1; \
		grep -E "^(clock|clk_|PASS|FAIL|CLOCK)" $(CLOCK_PLAN_CHECK)/$$corner.log | grep -v "^PASS sram_lead"; \
		grep -q "^CLOCK PLAN PASS$$" $(CLOCK_PLAN_CHECK)/$$corner.log || failed=1; \
	done; exit $$failed

# The check must fail on a finished layout whose C1 macro pair is fed from a register leaf,
# with a C3 register clocked from a C1 net and the spread budget lowered to 10 ps, and on a
# database that does not exist.
check-clock-plan-bad:
	rm -rf $(CLOCK_PLAN_CHECK)/bad
	mkdir -p $(CLOCK_PLAN_CHECK)/bad
	! CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) $(OPENROAD) tests/cases/check_clock_plan_bad.tcl > $(CLOCK_PLAN_CHECK)/bad/plan.log 2>&1
	grep -E "^(PASS|FAIL|CLOCK)" $(CLOCK_PLAN_CHECK)/bad/plan.log
	test $$(grep -c "^FAIL sram_lead: u_line_cache.g_way" $(CLOCK_PLAN_CHECK)/bad/plan.log) -eq 2
	test $$(grep -c "^FAIL sram_lead" $(CLOCK_PLAN_CHECK)/bad/plan.log) -eq 2
	grep -q -E "^FAIL core_spread: .*\(earliest .*, latest .*\), limit 0\.01 ns$$" $(CLOCK_PLAN_CHECK)/bad/plan.log
	grep -q -E "^FAIL column: [1-9][0-9]* of [0-9]+ clock nets cross the macro column, first .*, limit none$$" $(CLOCK_PLAN_CHECK)/bad/plan.log
	grep -q -E "^clock net over the column: .* \(C1 C3( east)?\)$$" $(CLOCK_PLAN_CHECK)/bad/plan.log
	grep -q -E "^CLOCK PLAN FAIL [0-9]+$$" $(CLOCK_PLAN_CHECK)/bad/plan.log
	! CHECK_DB=$(CLOCK_PLAN_CHECK)/bad/missing.odb $(OPENROAD) scripts/check_clock_plan.tcl > $(CLOCK_PLAN_CHECK)/bad/missing.log 2>&1
	grep -q -E "^FAIL input: no file" $(CLOCK_PLAN_CHECK)/bad/missing.log

# SIGN-OFF
# Every step runs even after one fails, and the summary names each. SIGNOFF_ARGS passes
# options to the signoff command (--release for a release). The signoff command
# exits 0 on PASS, OPEN and PARTIAL, and its verdict word stands in the summary. Only SIGNOFF
# PASS is signed off, so an OPEN verdict fails this target too.
# The steps call make through STEP_MAKE because a recipe line that names MAKE runs even
# under make -n, which would start the whole sign-off on a dry run.
SIGNOFF_LOGS ?= build/signoff_steps
SIGNOFF_ARGS ?=
STEP_MAKE = $(MAKE) --no-print-directory

# make signoff and make ab-signoff both build the base's signed stage, and a release runs
# them side by side in one build folder, so each takes this lock around that step.
BASE_STAGE_LOCK = build/.base_stage.lock

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@summary=(); failed=0; \
	record() { summary+=("$$1 $$2"); case $$2 in PASS) ;; *) failed=$$((failed + 1)) ;; esac; }; \
	step() { local name=$$1; shift; echo "=== $$name: $$*"; if "$$@"; then record $$name PASS; else record $$name FAIL; fi; }; \
	step $(SIGNOFF_STAGE) flock $(BASE_STAGE_LOCK) $(STEP_MAKE) $(SIGNOFF_STAGE); \
	step views $(STEP_MAKE) views-lef views-lib VIEWS_STAGE=$(SIGNOFF_STAGE); \
	echo "=== signoff: signoff run $(CONFIG) -D stage=$(SIGNOFF_STAGE) $(SIGNOFF_ARGS)"; \
	signoff run $(CONFIG) -D stage=$(SIGNOFF_STAGE) $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_LOGS)/signoff.log; \
	status=$${PIPESTATUS[0]}; \
	verdict=$$(sed -n 's/^SIGNOFF \([A-Z]*\).*/\1/p' $(SIGNOFF_LOGS)/signoff.log | tail -n 1); \
	case "$$status $$verdict" in "0 PASS"|"0 OPEN") record signoff $$verdict ;; *) record signoff FAIL ;; esac; \
	step views-reports $(STEP_MAKE) views-reports VIEWS_STAGE=$(SIGNOFF_STAGE); \
	for target in check-clock-slew check-clock-plan check-scan check-floorplan check-layout check-topmetal2 reset-x \
		check-scan-bad reset-x-bad check-floorplan-case check-clock-plan-bad check-layout-bad check-topmetal2-bad views-reports-bad; do \
		step $$target $(STEP_MAKE) $$target; \
	done; \
	line=$$(IFS=,; echo "$${summary[*]}" | sed 's/,/, /g'); \
	if [ $$failed -eq 0 ]; then echo "MAKE SIGNOFF PASS: $$line"; else echo "MAKE SIGNOFF FAIL $$failed: $$line"; exit 1; fi
