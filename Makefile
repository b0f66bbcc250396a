THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

# Outline and floorplan settings by level: fpa for the released revisions (base
# and ECO), compact for the compact derivative, whose targets further down
# call make again with LEVEL=compact.
LEVEL ?= fpa
include flow/levels/$(LEVEL).mk
RTL ?= $(sort $(wildcard rtl/*.v))
FLOORPLAN_SETTINGS = $(FP_UTILIZATION) $(FP_ASPECT) $(FP_DIE_MAX) $(FP_CORE) $(FP_CHANNEL) $(FP_STRIP) $(FP_CHANNEL_DENSITY) $(FP_ECO_ROOM) $(FP_PIN_BAND)

.PHONY: all synth floorplan pdn scan place
all: place

# synthesis and physical flow

ORFS_WORK := $(CURDIR)/$(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/fpa/base
ORFS_VARS := $(ORFS_WORK)/objects/asap7/fpa/base/vars.tcl

# the platform sets its own list, so the whole list goes on the command line; DFFHQx4 has no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(THREADS) VERILOG_FILES="$(abspath $(RTL))" DONT_USE_CELLS="$(DONT_USE)"

STAGE = mkdir -p $(BUILD)/logs $(BUILD)/reports && \
	FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) ORFS_VARS=$(ORFS_VARS) BUILD=$(BUILD) QT_QPA_PLATFORM=offscreen \
	/usr/bin/time -f "$(1): %e s, %M KB" -o $(BUILD)/logs/$(1).time \
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD)/logs/$(1).log flow/$(1).tcl

# A stage runs again only when the content of its inputs changes: each stamp is
# rewritten only when the hashes of the listed files and settings differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

COMMON := flow/common.tcl constraints/flow.sdc constraints/core_clk.sdc

$(BUILD)/stamps/synth: FORCE
	$(call stamp,$(RTL) flow/config.mk,$(DONT_USE))

# a level with RTL of its own (LEVEL_RTL_INPUTS) writes it into its build
# folder ahead of synthesis
ifneq ($(LEVEL_RTL_INPUTS),)
$(BUILD)/stamps/rtl: FORCE
	$(call stamp,$(LEVEL_RTL_INPUTS),)

$(BUILD)/rtl/applied: $(BUILD)/stamps/rtl
	eco/apply.sh -d $(BUILD)
	touch $@

$(BUILD)/stamps/synth: $(BUILD)/rtl/applied
endif

$(BUILD)/1_synth.odb: $(BUILD)/stamps/synth
	rm -f $(ORFS_RESULTS)/1_* $(ORFS_RESULTS)/clock_period.txt
	$(ORFS) synth
	$(ORFS) vars
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	cp $(ORFS_WORK)/reports/asap7/fpa/base/synth_stat.txt $(BUILD)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

$(BUILD)/stamps/floorplan: $(BUILD)/1_synth.odb FORCE
	$(call stamp,$< flow/floorplan.tcl flow/level.tcl $(COMMON),$(FLOORPLAN_SETTINGS))

$(BUILD)/2_1_floorplan.odb: $(BUILD)/stamps/floorplan
	$(call STAGE,floorplan)

$(BUILD)/stamps/pdn: $(BUILD)/2_1_floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(COMMON),)

$(BUILD)/2_2_pdn.odb: $(BUILD)/stamps/pdn
	$(call STAGE,pdn)

$(BUILD)/stamps/scan: $(BUILD)/2_2_pdn.odb FORCE
	$(call stamp,$< flow/scan.tcl $(COMMON),)

$(BUILD)/2_3_scan.odb: $(BUILD)/stamps/scan
	$(call STAGE,scan)

$(BUILD)/stamps/global_place: $(BUILD)/2_3_scan.odb FORCE
	$(call stamp,$< flow/global_place.tcl flow/level.tcl $(COMMON),$(FP_PIN_BAND) $(FP_PLACE_DENSITY))

$(BUILD)/3_1_global_place.odb: $(BUILD)/stamps/global_place
	$(call STAGE,global_place)

$(BUILD)/stamps/place_check: $(BUILD)/3_1_global_place.odb FORCE
	$(call stamp,$< flow/place_check.tcl $(COMMON) constraints/func.sdc,)

$(BUILD)/reports/place_check.txt: $(BUILD)/stamps/place_check
	$(call STAGE,place_check)

$(BUILD)/stamps/detail_place: $(BUILD)/3_1_global_place.odb FORCE
	$(call stamp,$< flow/detail_place.tcl $(COMMON),)

$(BUILD)/3_2_detail_place.odb: $(BUILD)/stamps/detail_place
	$(call STAGE,detail_place)

synth: $(BUILD)/1_synth.odb
floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb
scan: $(BUILD)/2_3_scan.odb
place: $(BUILD)/3_2_detail_place.odb $(BUILD)/reports/place_check.txt

.PHONY: FORCE
FORCE:

# verification

.PHONY: bench mutants model-test vectors model four-state targets targets-fault ci
SIGNOFF_RUN = signoff run signoff/fpa.toml -j $(THREADS)

bench:
	$(SIGNOFF_RUN) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF_RUN) --only mutants --out build/signoff/mutants

model-test:
	python3 -m unittest discover -s model

vectors:
	python3 model/run_vectors.py

model:
	model/murphi/run.sh

four-state:
	tests/four_state/run.sh

TARGET_ENV = FLOW_HOME=$(FLOW_HOME) TARGET_VARS=$(ORFS_VARS)

targets: $(BUILD)/3_2_detail_place.odb
	$(TARGET_ENV) TARGET_DB=$< $(OPENROAD) -exit -no_init tests/targets/check_targets.tcl

targets-fault: $(BUILD)/3_2_detail_place.odb
	TARGET_DB=$< BAD_DB=$(BUILD)/targets_bad.odb $(OPENROAD) -exit -no_init tests/targets/make_bad.tcl
	$(TARGET_ENV) TARGET_DB=$(BUILD)/targets_bad.odb $(OPENROAD) -exit -no_init tests/targets/check_targets.tcl > $(BUILD)/logs/targets_fault.log; test $$? -eq 1
	grep -q "^FAIL macro .* is R180, not upright" $(BUILD)/logs/targets_fault.log
	grep -q "^FAIL port quad_valid is not on the left edge" $(BUILD)/logs/targets_fault.log

ci:
	THREADS=$(THREADS) tests/ci.sh

# scan stitching, clock tree and routing
include flow/route.mk

# the functional ECO on the routed base, and the hand-off views
include flow/eco.mk
include flow/views.mk

# The compact derivative (flow/levels/compact.mk): the same rules with
# LEVEL=compact in build/compact, from the RTL with the change in eco/
# applied. signoff-compact builds it to GDS, then runs its sign-off, its own
# checks with their faults and its views.
.PHONY: signoff-compact views-compact place-compact rtl-compact
COMPACT = $(MAKE) --no-print-directory LEVEL=compact THREADS=$(THREADS)

signoff-compact:
	$(COMPACT) build/compact/6_final.odb build/compact/6_final.spef
	THREADS=$(THREADS) tests/signoff_compact.sh

views-compact:
	$(COMPACT) views

place-compact:
	$(COMPACT) place

rtl-compact:
	$(COMPACT) build/compact/rtl/applied
