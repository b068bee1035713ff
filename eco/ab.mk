# REVISION AB
# The ab RTL is the frozen RTL with the patch of eco/ab applied to a copy, so rtl/ stays
# as it was signed off and both revisions build from one checkout.
AB_BUILD ?= build/ab
AB_PATCH := eco/ab/rtl.patch

.PHONY: ab-rtl

ab-rtl:
	rm -rf $(AB_BUILD)/rtl
	mkdir -p $(AB_BUILD)
	cp -r rtl $(AB_BUILD)/rtl
	patch -s -d $(AB_BUILD) -p1 --fuzz=0 --no-backup-if-mismatch < $(AB_PATCH)

# REVISION AB FLOW
# make ab-STAGE runs a stage of the base flow on the ab RTL, in its own build folder and with
# the base's constraints. The ab block files source the base's, so every stage after
# synthesis also hashes the base's block files, the pin copy and the frozen pin file. The
# base's ECO round is hashed by the ECO stage alone, as in the base flow.
AB_DESIGN := nusakan_xip_ab
AB_FLOW_BUILD ?= build/$(AB_DESIGN)
FROZEN_PINS := flow/nusakan_xip/pins.txt
BASE_DB ?= build/nusakan_xip/$(SIGNOFF_STAGE).odb
AB_STAGES := synth floorplan pdn place cts route final eco ecofix recover reclose feed-points views views-lef views-lib views-reports views-reports-bad \
	check-floorplan check-floorplan-case

# Edits of revision ab's ECO round, in the base's round: none since the tree is balanced by
# group (run ab04's AES state clock edit is in its run record)
AB_ECO_EDITS ?=

# ab's signed stage: the timing ECO once more after the area recovery, which follows the
# timing ECO on its ECO round (the base signs the timing ECO on its ECO round)
AB_SIGNOFF_STAGE := reclose

# Read when a stage starts, after ab-rtl has written the files
AB_RTL_FILES = $(shell LC_ALL=C ls $(AB_BUILD)/rtl/*.v)

AB_FLOW = $(MAKE) --no-print-directory DESIGN=$(AB_DESIGN) FLOW_BUILD=$(AB_FLOW_BUILD) \
	RTL_FILES="$(AB_RTL_FILES)" FLOW_SDC="$(sort $(wildcard constraints/nusakan_xip_*.sdc))" \
	FLOW_COMMON="flow/lib/common.tcl $(filter-out flow/nusakan_xip/eco.tcl,$(wildcard flow/nusakan_xip/*.tcl)) flow/$(AB_DESIGN)/setup.tcl flow/lib/frozen_pins.tcl $(FROZEN_PINS)" \
	ECO_SOURCES=flow/nusakan_xip/eco.tcl ECO_EDITS=$(AB_ECO_EDITS) \
	VIEWS_SDC_FROM=constraints/nusakan_xip SIGNOFF_STAGE=$(AB_SIGNOFF_STAGE)

.PHONY: $(addprefix ab-,$(AB_STAGES))

$(addprefix ab-,$(AB_STAGES)): ab-%: ab-rtl
	$(AB_FLOW) $*

# FROZEN GRID
# No sign-off check compares the supply grid of revision ab with the base's, so this one
# compares the TopMetal1 straps of VDD and VSS and the feed points of both configurations.
GRID_CHECK ?= build/grid_check
GRID_BASE_DB ?= $(BASE_DB)
GRID_DB ?= $(AB_FLOW_BUILD)/$(AB_SIGNOFF_STAGE).odb
GRID_BASE_CONFIG ?= signoff/nusakan_xip.toml
GRID_CONFIG ?= signoff/$(AB_DESIGN).toml
GRID_ENV = GRID_BASE_DB=$(GRID_BASE_DB) GRID_BASE_CONFIG=$(GRID_BASE_CONFIG) GRID_CONFIG=$(GRID_CONFIG)

.PHONY: check-grid-frozen check-grid-frozen-bad

check-grid-frozen:
	@mkdir -p $(GRID_CHECK)
	set -o pipefail; $(GRID_ENV) GRID_DB=$(GRID_DB) $(OPENROAD) scripts/check_grid_frozen.tcl 2>&1 | tee $(GRID_CHECK)/grid.log

# The check must fail on the base against a copy of itself with one VDD strap moved by a
# track and one VSS feed point moved by 1 um, and on a database that does not exist.
check-grid-frozen-bad:
	rm -rf $(GRID_CHECK)/bad
	mkdir -p $(GRID_CHECK)/bad
	! $(GRID_ENV) GRID_DB=$(GRID_BASE_DB) GRID_OUT=$(GRID_CHECK)/bad $(OPENROAD) tests/cases/check_grid_frozen_bad.tcl > $(GRID_CHECK)/bad/grid.log 2>&1
	grep -E "^(PASS|FAIL|GRID)" $(GRID_CHECK)/bad/grid.log
	grep -q -E "^FAIL straps_VDD: .*, 1 missing, 1 added, " $(GRID_CHECK)/bad/grid.log
	grep -q -E "^PASS straps_VSS: " $(GRID_CHECK)/bad/grid.log
	grep -q -E "^PASS sources_VDD: " $(GRID_CHECK)/bad/grid.log
	grep -q -E "^FAIL sources_VSS: .*, 1 missing, 1 added, " $(GRID_CHECK)/bad/grid.log
	grep -q -E "^GRID FROZEN FAIL 2$$" $(GRID_CHECK)/bad/grid.log
	! $(GRID_ENV) GRID_DB=$(GRID_CHECK)/bad/missing.odb $(OPENROAD) scripts/check_grid_frozen.tcl > $(GRID_CHECK)/bad/missing.log 2>&1
	grep -q -E "^FAIL database: no file" $(GRID_CHECK)/bad/missing.log

# ROUTE GUARDS
# The guards of the stages that route only changed nets must stop on a bad copy of ab's
# signed layout: a net without wires, and antenna diodes cut off their nets.
ROUTE_GUARD_CHECK ?= build/route_guards_bad
ROUTE_GUARD_ENV = DESIGN=$(AB_DESIGN) FLOW_BUILD=$(AB_FLOW_BUILD) RTL_FILES="$(AB_RTL_FILES)" \
	GUARD_DB=$(GRID_DB) GUARD_OUT=$(ROUTE_GUARD_CHECK)

.PHONY: route-guards-bad

route-guards-bad: ab-rtl
	rm -rf $(ROUTE_GUARD_CHECK)
	mkdir -p $(ROUTE_GUARD_CHECK)
	! $(ROUTE_GUARD_ENV) GUARD_CASE=wires $(OPENROAD) tests/cases/route_guards_bad.tcl > $(ROUTE_GUARD_CHECK)/wires.log 2>&1
	grep -q -E "^\[ERROR FLW-0071\] bad: nets left without wires: " $(ROUTE_GUARD_CHECK)/wires.log
	! $(ROUTE_GUARD_ENV) GUARD_CASE=antennas $(OPENROAD) tests/cases/route_guards_bad.tcl > $(ROUTE_GUARD_CHECK)/antennas.log 2>&1
	grep -q -E "^\[ERROR FLW-0072\] bad: antenna violations" $(ROUTE_GUARD_CHECK)/antennas.log
	! grep -q "ROUTE GUARD SILENT" $(ROUTE_GUARD_CHECK)/wires.log $(ROUTE_GUARD_CHECK)/antennas.log

# REVISION AB SIGN-OFF
# As make signoff for the base, on ab's signed stage (AB_SIGNOFF_STAGE): its views, the full
# signoff run and every check of make signoff with its bad case, with the frozen items and
# grid against the base's signed layout (SIGNOFF_STAGE). The base's stage is built after
# ab's, under the lock that make signoff also takes, so that the two targets can run side by
# side. For the same reason every check writes to a folder of its own.
AB_CONFIG := signoff/$(AB_DESIGN).toml
AB_SIGNOFF_LOGS ?= build/signoff_steps_ab
# The RTL list is read by the shell when each check step starts: make expands the whole
# recipe before its first step, when a build from an empty folder has no ab RTL yet, and
# ab's settings refuse an empty list (release 1.2's make ab-signoff failed both checks so).
AB_CHECK = $(MAKE) --no-print-directory DESIGN=$(AB_DESIGN) FLOW_BUILD=$(AB_FLOW_BUILD) \
	RTL_FILES="$$(LC_ALL=C ls $(AB_BUILD)/rtl/*.v | tr '\n' ' ')" LAYOUT_CHECK=build/layout_check_ab CLOCK_PLAN_CHECK=build/clock_plan_check_ab \
	SCAN_ODB=$(AB_FLOW_BUILD)/$(AB_SIGNOFF_STAGE).odb SCAN_REPORT=$(AB_FLOW_BUILD)/reports/scan_chains.txt SCAN_CHECK=build/scan_check_ab \
	RESET_X_DESIGN=design_ab.json RESET_X_CHECK=build/reset_x_ab SIGNOFF_STAGE=$(AB_SIGNOFF_STAGE)

# The checks of make signoff, in its order. Those named ab-* run through the ab stage
# targets, because the floorplan checks depend on the placed database, and under AB_CHECK,
# which lacks ab's flow settings, its stage hashes would change and the placement would be
# built again.
AB_SIGNOFF_CHECKS := check-clock-slew check-clock-plan check-scan ab-check-floorplan check-layout check-topmetal2 reset-x \
	check-scan-bad reset-x-bad ab-check-floorplan-case check-clock-plan-bad check-layout-bad check-topmetal2-bad ab-views-reports-bad

.PHONY: ab-signoff

ab-signoff:
	@mkdir -p $(AB_SIGNOFF_LOGS)
	@summary=(); failed=0; \
	record() { summary+=("$$1 $$2"); case $$2 in PASS) ;; *) failed=$$((failed + 1)) ;; esac; }; \
	step() { local name=$$1; shift; echo "=== $$name: $$*"; if "$$@"; then record $$name PASS; else record $$name FAIL; fi; }; \
	step ab-$(AB_SIGNOFF_STAGE) $(STEP_MAKE) ab-$(AB_SIGNOFF_STAGE); \
	step ab-views $(STEP_MAKE) ab-views-lef ab-views-lib; \
	step base-$(SIGNOFF_STAGE) flock $(BASE_STAGE_LOCK) $(STEP_MAKE) $(SIGNOFF_STAGE); \
	echo "=== signoff: signoff run $(AB_CONFIG) -D stage=$(AB_SIGNOFF_STAGE) $(SIGNOFF_ARGS)"; \
	signoff run $(AB_CONFIG) -D stage=$(AB_SIGNOFF_STAGE) $(SIGNOFF_ARGS) 2>&1 | tee $(AB_SIGNOFF_LOGS)/signoff.log; \
	status=$${PIPESTATUS[0]}; \
	verdict=$$(sed -n 's/^SIGNOFF \([A-Z]*\).*/\1/p' $(AB_SIGNOFF_LOGS)/signoff.log | tail -n 1); \
	case "$$status $$verdict" in "0 PASS"|"0 OPEN") record signoff $$verdict ;; *) record signoff FAIL ;; esac; \
	step ab-views-reports $(STEP_MAKE) ab-views-reports; \
	step check-grid-frozen $(STEP_MAKE) check-grid-frozen; \
	for target in $(AB_SIGNOFF_CHECKS); do \
		case $$target in ab-*) step $$target $(STEP_MAKE) $$target ;; *) step $$target $(AB_CHECK) $$target ;; esac; \
	done; \
	step check-grid-frozen-bad $(STEP_MAKE) check-grid-frozen-bad; \
	step route-guards-bad $(STEP_MAKE) route-guards-bad; \
	line=$$(IFS=,; echo "$${summary[*]}" | sed 's/,/, /g'); \
	if [ $$failed -eq 0 ]; then echo "MAKE AB-SIGNOFF PASS: $$line"; else echo "MAKE AB-SIGNOFF FAIL $$failed: $$line"; exit 1; fi
