DESIGN ?= nusakan_xip
FLOW_BUILD ?= build/$(DESIGN)
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
ROUTE_TRIAL ?= 0
export DESIGN FLOW_BUILD RTL_FILES ROUTE_TRIAL

# save_image draws without a display
export QT_QPA_PLATFORM := offscreen

OPENROAD ?= openroad -no_init -threads 4 -exit

# SIGNED STAGE
# The stage whose layout the sign-off reads and the views come from: final, eco for the
# ECO round on the final stage, ecofix for the timing ECO on the round's layout, recover
# for the area recovery after the timing ECO, or reclose for the timing ECO once more after
# the recovery.
SIGNOFF_STAGE ?= ecofix
YOSYS ?= yosys
FLOW_LIB := flow/lib
FLOW_BLOCK := flow/$(DESIGN)
FLOW_SDC := $(sort $(wildcard constraints/$(DESIGN)_*.sdc))
FLOW_COMMON := $(FLOW_LIB)/common.tcl $(FLOW_BLOCK)/setup.tcl

.PHONY: synth floorplan pdn place cts route final eco ecofix recover reclose feed-points frozen-pins check-floorplan check-floorplan-case flow_always

# STAGE STAMPS
# A stage is redone when the content of its inputs changes, not their dates. Each stage has a
# stamp that holds a hash of its inputs, rewritten only when that hash changes, and the stage's
# output depends on the stamp alone.
define stage_hash
	@mkdir -p $(FLOW_BUILD)/logs
	@{ sha256sum $(sort $(1)); echo "$(RTL_FILES)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@echo "$(1): log in $(FLOW_BUILD)/logs/$(1).log"
	@start=$$(date +%s); \
	$(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_BUILD)/logs/times.txt
endef

# SYNTHESIS
synth: $(FLOW_BUILD)/synth.v
$(FLOW_BUILD)/synth.hash: flow_always
	$(call stage_hash,$(RTL_FILES) $(FLOW_LIB)/synth.tcl $(FLOW_BLOCK)/setup.tcl)
$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.hash
	$(call run_stage,synth,$(YOSYS) -c $(FLOW_LIB)/synth.tcl)

# FLOORPLAN AND SCAN FLOPS
floorplan: $(FLOW_BUILD)/floorplan.odb
$(FLOW_BUILD)/floorplan.hash: $(FLOW_BUILD)/synth.v flow_always
	$(call stage_hash,$< $(FLOW_COMMON) $(FLOW_LIB)/scan.tcl $(FLOW_LIB)/floorplan.tcl $(FLOW_BLOCK)/floorplan.tcl $(FLOW_SDC))
$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.hash
	$(call run_stage,floorplan,$(OPENROAD) $(FLOW_LIB)/floorplan.tcl)

# POWER GRID
pdn: $(FLOW_BUILD)/pdn.odb
$(FLOW_BUILD)/pdn.hash: $(FLOW_BUILD)/floorplan.odb flow_always
	$(call stage_hash,$< $(FLOW_COMMON) $(FLOW_LIB)/pdn.tcl $(FLOW_BLOCK)/pdn.tcl)
$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.hash
	$(call run_stage,pdn,$(OPENROAD) $(FLOW_LIB)/pdn.tcl)

# PLACEMENT AND SCAN CHAINS
place: $(FLOW_BUILD)/place.odb
$(FLOW_BUILD)/place.hash: $(FLOW_BUILD)/pdn.odb flow_always
	$(call stage_hash,$< $(FLOW_COMMON) $(FLOW_LIB)/scan.tcl $(FLOW_LIB)/report.tcl $(FLOW_LIB)/place.tcl $(FLOW_LIB)/frozen_pins.tcl $(wildcard $(FLOW_BLOCK)/pins.txt) $(FLOW_SDC))
$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.hash
	$(call run_stage,place,$(OPENROAD) $(FLOW_LIB)/place.tcl)

# CLOCK TREE
cts: $(FLOW_BUILD)/cts.odb
$(FLOW_BUILD)/cts.hash: $(FLOW_BUILD)/place.odb flow_always
	$(call stage_hash,$< $(FLOW_COMMON) $(FLOW_LIB)/report.tcl $(FLOW_LIB)/corners.tcl $(FLOW_LIB)/cts.tcl $(FLOW_BLOCK)/clock.tcl $(FLOW_SDC))
$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.hash
	$(call run_stage,cts,$(OPENROAD) $(FLOW_LIB)/cts.tcl)

# ROUTING
route: $(FLOW_BUILD)/route.odb
$(FLOW_BUILD)/route.hash: $(FLOW_BUILD)/cts.odb flow_always
	@mkdir -p $(FLOW_BUILD)
	@echo "ROUTE_TRIAL=$(ROUTE_TRIAL)" > $(FLOW_BUILD)/route_mode.txt
	$(call stage_hash,$< $(FLOW_BUILD)/route_mode.txt $(FLOW_COMMON) $(FLOW_LIB)/report.tcl $(FLOW_LIB)/corners.tcl $(FLOW_LIB)/route.tcl $(FLOW_SDC))
$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.hash
	$(call run_stage,route,$(OPENROAD) $(FLOW_LIB)/route.tcl)

# FILL, NETLIST AND GDS
final: $(FLOW_BUILD)/final.gds
$(FLOW_BUILD)/final.hash: $(FLOW_BUILD)/route.odb flow_always
	$(call stage_hash,$< $(FLOW_COMMON) $(FLOW_LIB)/report.tcl $(FLOW_LIB)/corners.tcl $(FLOW_LIB)/gds.tcl $(FLOW_LIB)/finish.tcl $(FLOW_SDC))
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.hash
	$(call run_stage,final,$(OPENROAD) $(FLOW_LIB)/finish.tcl)

# ECO ROUND
# A repair round on the extracted, routed database, with the edits of the Tcl file ECO_EDITS
# if given. It writes eco.odb and eco.gds beside the final ones.
ECO_EDITS ?=
ECO_SOURCES ?=
export ECO_EDITS
eco: $(FLOW_BUILD)/eco.gds
$(FLOW_BUILD)/eco.hash: $(FLOW_BUILD)/final.gds flow_always
	$(call stage_hash,$< $(FLOW_BUILD)/final.odb $(FLOW_COMMON) $(FLOW_LIB)/report.tcl $(FLOW_LIB)/corners.tcl $(FLOW_LIB)/gds.tcl $(FLOW_LIB)/eco.tcl $(FLOW_BLOCK)/eco.tcl $(ECO_SOURCES) $(FLOW_SDC) $(ECO_EDITS))
$(FLOW_BUILD)/eco.gds: $(FLOW_BUILD)/eco.hash
	$(call run_stage,eco,$(OPENROAD) $(FLOW_LIB)/eco.tcl)

# TIMING ECO
# The last setup misses after the ECO round, fixed on its routed database with only the
# changed cells' nets routed again (flow/lib/ecofix.tcl). It writes ecofix.odb and ecofix.gds.
ecofix: $(FLOW_BUILD)/ecofix.gds
$(FLOW_BUILD)/ecofix.hash: $(FLOW_BUILD)/eco.gds flow_always
	$(call stage_hash,$< $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/eco_slow.spef $(FLOW_BUILD)/eco_fast.spef $(FLOW_COMMON) $(FLOW_LIB)/report.tcl $(FLOW_LIB)/corners.tcl $(FLOW_LIB)/gds.tcl $(FLOW_LIB)/ecofix.tcl $(FLOW_LIB)/ecofix_extract.tcl $(FLOW_LIB)/route_guards.tcl $(wildcard $(FLOW_BLOCK)/ecofix.tcl) $(FLOW_SDC))
$(FLOW_BUILD)/ecofix.gds: $(FLOW_BUILD)/ecofix.hash
	$(call run_stage,ecofix,$(OPENROAD) $(FLOW_LIB)/ecofix.tcl)

# AREA RECOVERY
# Repair buffers taken out and cells sized down on paths with slack, on the timing ECO's
# routed database, with only the changed nets routed again (flow/lib/recover.tcl). It
# writes recover.odb and recover.gds.
recover: $(FLOW_BUILD)/recover.gds
$(FLOW_BUILD)/recover.hash: $(FLOW_BUILD)/ecofix.gds flow_always
	$(call stage_hash,$< $(FLOW_BUILD)/ecofix.odb $(FLOW_BUILD)/ecofix_slow.spef $(FLOW_BUILD)/ecofix_fast.spef $(FLOW_COMMON) $(FLOW_LIB)/report.tcl $(FLOW_LIB)/corners.tcl $(FLOW_LIB)/gds.tcl $(FLOW_LIB)/recover.tcl $(FLOW_LIB)/ecofix_extract.tcl $(FLOW_LIB)/route_guards.tcl $(wildcard $(FLOW_BLOCK)/recover.tcl) $(FLOW_SDC))
$(FLOW_BUILD)/recover.gds: $(FLOW_BUILD)/recover.hash
	$(call run_stage,recover,$(OPENROAD) $(FLOW_LIB)/recover.tcl)

# TIMING ECO AFTER THE AREA RECOVERY
# The timing ECO once more (flow/lib/ecofix.tcl), on the area recovery's routed database: the
# recovery's route changes the coupling of nets beside those it routes again, which its guard
# does not time. It writes reclose.odb and reclose.gds.
reclose: $(FLOW_BUILD)/reclose.gds
$(FLOW_BUILD)/reclose.hash: $(FLOW_BUILD)/recover.gds flow_always
	$(call stage_hash,$< $(FLOW_BUILD)/recover.odb $(FLOW_BUILD)/recover_slow.spef $(FLOW_BUILD)/recover_fast.spef $(FLOW_COMMON) $(FLOW_LIB)/report.tcl $(FLOW_LIB)/corners.tcl $(FLOW_LIB)/gds.tcl $(FLOW_LIB)/ecofix.tcl $(FLOW_LIB)/ecofix_extract.tcl $(FLOW_LIB)/route_guards.tcl $(wildcard $(FLOW_BLOCK)/ecofix.tcl) $(FLOW_SDC))
$(FLOW_BUILD)/reclose.gds: $(FLOW_BUILD)/reclose.hash
	$(call run_stage,reclose,ECOFIX_STAGE="recover reclose" $(OPENROAD) $(FLOW_LIB)/ecofix.tcl)

# FROZEN PINS
# Rewrites the pin file that placement copies, from the routed layout named by PINS_DB. It
# was written once, from the freeze run r06.
PINS_DB ?= $(FLOW_BUILD)/final.odb
frozen-pins:
	PINS_DB=$(PINS_DB) PINS_FILE=$(FLOW_BLOCK)/pins.txt PINS_FROM="$(PINS_FROM)" $(OPENROAD) scripts/write_pins.tcl

# CHIP GRID FEED POINTS
# Rewrites the [power] sources of the sign-off configuration from the power grid.
feed-points: $(FLOW_BUILD)/pdn.odb
	$(OPENROAD) $(FLOW_LIB)/feed_points.tcl
	python3 scripts/splice_feed_points.py signoff/$(DESIGN).toml $(FLOW_BUILD)/reports/feed_points.toml

# FLOORPLAN CHECK
# The check holds the placed design and the flow's settings to the floorplan and scan
# targets. Its test case must make it fail.
check-floorplan: $(FLOW_BUILD)/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl
check-floorplan-case: $(FLOW_BUILD)/place.odb
	@if $(OPENROAD) tests/cases/check_floorplan_bad.tcl > $(FLOW_BUILD)/logs/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
		grep -E "^(FAIL|\[ERROR)" $(FLOW_BUILD)/logs/check_floorplan_bad.log; echo "check_floorplan failed the bad floorplan, as it must"; \
	fi

flow_always:
