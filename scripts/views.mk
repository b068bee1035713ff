# HAND-OFF VIEWS
# The views come from the signed stage's database, netlist and GDS (VIEWS_STAGE: final, or eco
# once the ECO round is the one signed off) in VIEWS_SOURCE, which may name a recorded run's
# folder instead of the build.
VIEWS_SOURCE ?= $(FLOW_BUILD)
VIEWS_STAGE ?= $(SIGNOFF_STAGE)
VIEWS_SDC_FROM ?= constraints/$(DESIGN)
VIEWS_DIR ?= $(VIEWS_SOURCE)/views
VIEWS_CORNERS := slow typical fast
VIEWS_MODES := func shift
VIEWS_RUN = VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_STAGE=$(VIEWS_STAGE) VIEWS_DIR=$(VIEWS_DIR)

VIEWS_GDS := $(VIEWS_DIR)/$(DESIGN).gds
VIEWS_LEF := $(VIEWS_DIR)/$(DESIGN).lef
VIEWS_LIB := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEWS_NETLIST := $(VIEWS_DIR)/$(DESIGN).v
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)

.PHONY: views views-gds views-lef views-lib views-netlist views-spef views-sdc views-reports views-reports-bad

views: views-gds views-lef views-lib views-netlist views-spef views-sdc views-reports

# Each OpenROAD session takes four threads, so the corners run one after another.
.NOTPARALLEL: views views-lef views-lib views-spef

views-gds: $(VIEWS_GDS)
views-lef: $(VIEWS_LEF)
views-lib: $(VIEWS_LIB)
views-netlist: $(VIEWS_NETLIST)
views-spef: $(VIEWS_SPEF)
views-sdc: $(VIEWS_SDC)

# The final and ECO stages write their database and netlist ahead of the GDS, which stands
# for the stage in flow/flow.mk.
ifeq ($(VIEWS_SOURCE),$(FLOW_BUILD))
$(FLOW_BUILD)/$(VIEWS_STAGE).odb $(FLOW_BUILD)/$(VIEWS_STAGE).v: $(FLOW_BUILD)/$(VIEWS_STAGE).gds
	@test -f $@
endif

define run_view
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "$(1): log in $(VIEWS_DIR)/logs/$(1).log"
	@$(VIEWS_RUN) $(2) > $(VIEWS_DIR)/logs/$(1).log 2>&1 || { tail -n 30 $(VIEWS_DIR)/logs/$(1).log; exit 1; }
endef

# COPIES
$(VIEWS_GDS): $(VIEWS_SOURCE)/$(VIEWS_STAGE).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_NETLIST): $(VIEWS_SOURCE)/$(VIEWS_STAGE).v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_SDC_FROM)_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# PARASITICS
$(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_SOURCE)/$(VIEWS_STAGE).odb $(FLOW_COMMON) $(FLOW_LIB)/corners.tcl $(FLOW_LIB)/extract.tcl
	$(call run_view,extract_$*,VIEWS_CORNER=$* $(OPENROAD) $(FLOW_LIB)/extract.tcl)
	@test -f $@ || { echo "$@ was not written"; exit 1; }

# TIMING MODELS AND ABSTRACT
# One OpenROAD session for each corner. The typical session writes the LEF abstract too.
VIEWS_MODEL_INPUTS = $(VIEWS_SOURCE)/$(VIEWS_STAGE).odb $(FLOW_COMMON) $(FLOW_LIB)/views.tcl $(VIEWS_SDC_FROM)_func.sdc

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN)_%.spef $(VIEWS_MODEL_INPUTS)
	$(call run_view,model_$*,VIEWS_CORNER=$* $(OPENROAD) $(FLOW_LIB)/views.tcl)
	@test -f $@ || { echo "$@ was not written"; exit 1; }

$(VIEWS_LEF) $(VIEWS_DIR)/$(DESIGN)_typical.lib &: $(VIEWS_DIR)/$(DESIGN)_typical.spef $(VIEWS_MODEL_INPUTS)
	$(call run_view,model_typical,VIEWS_CORNER=typical VIEWS_LEF=$(VIEWS_LEF) $(OPENROAD) $(FLOW_LIB)/views.tcl)
	@for file in $(VIEWS_LEF) $(VIEWS_DIR)/$(DESIGN)_typical.lib; do test -f $$file || { echo "$$file was not written"; exit 1; }; done

# SIGN-OFF REPORTS
# The timing reports by mode and corner (the worst setup and hold paths of each path group on
# the signed layout and its extraction) and the static IR drop report of each supply come
# from the sign-off run, which must have read the signed stage's database as it stands now
# (make signoff runs it first). scripts/copy_signoff_reports.py checks that against the run's
# report.json and writes them to the views' reports/ folder with the run's verdict.
VIEWS_SIGNOFF ?= build/signoff/$(DESIGN)

views-reports: $(VIEWS_SOURCE)/$(VIEWS_STAGE).odb
	python3 scripts/copy_signoff_reports.py $(VIEWS_SIGNOFF) $(VIEWS_SOURCE)/$(VIEWS_STAGE).odb $(VIEWS_DIR) $(DESIGN)

# The copy must refuse a database that the sign-off run did not read, and a missing run.
views-reports-bad:
	rm -rf $(VIEWS_DIR)/bad
	mkdir -p $(VIEWS_DIR)/bad
	! python3 scripts/copy_signoff_reports.py $(VIEWS_SIGNOFF) $(VIEWS_SOURCE)/final.odb $(VIEWS_DIR)/bad $(DESIGN) > $(VIEWS_DIR)/bad/other.log
	grep -q "^FAIL the sign-off run in .* did not read $(VIEWS_SOURCE)/final.odb$$" $(VIEWS_DIR)/bad/other.log
	! python3 scripts/copy_signoff_reports.py $(VIEWS_DIR)/bad/missing $(VIEWS_SOURCE)/$(VIEWS_STAGE).odb $(VIEWS_DIR)/bad $(DESIGN) > $(VIEWS_DIR)/bad/missing.log
	grep -q "^FAIL no sign-off report" $(VIEWS_DIR)/bad/missing.log
	test ! -e $(VIEWS_DIR)/bad/reports
