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
# synthesis also hashes all of the base's block files, the pin copy and the frozen pin file.
AB_DESIGN := nusakan_xip_ab
AB_FLOW_BUILD ?= build/$(AB_DESIGN)
FROZEN_PINS := flow/nusakan_xip/pins.txt
BASE_DB ?= build/nusakan_xip/final.odb
AB_STAGES := synth floorplan pdn place cts route final eco feed-points

# Read when a stage starts, after ab-rtl has written the files
AB_RTL_FILES = $(shell LC_ALL=C ls $(AB_BUILD)/rtl/*.v)

AB_FLOW = $(MAKE) --no-print-directory DESIGN=$(AB_DESIGN) FLOW_BUILD=$(AB_FLOW_BUILD) \
	RTL_FILES="$(AB_RTL_FILES)" FLOW_SDC="$(sort $(wildcard constraints/nusakan_xip_*.sdc))" \
	FLOW_COMMON="flow/lib/common.tcl $(wildcard flow/nusakan_xip/*.tcl) flow/$(AB_DESIGN)/setup.tcl flow/lib/frozen_pins.tcl $(FROZEN_PINS)"

.PHONY: $(addprefix ab-,$(AB_STAGES))

$(addprefix ab-,$(AB_STAGES)): ab-%: ab-rtl
	$(AB_FLOW) $*

# FROZEN GRID
# No sign-off check compares the supply grid of revision ab with the base's, so this one
# compares the TopMetal1 straps of VDD and VSS and the feed points of both configurations.
GRID_CHECK ?= build/grid_check
GRID_BASE_DB ?= $(BASE_DB)
GRID_DB ?= $(AB_FLOW_BUILD)/final.odb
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
