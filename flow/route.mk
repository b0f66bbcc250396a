# scan stitching, clock tree and routing

.PHONY: stitch cts global-route route eco-clock eco eco-vt eco-size final scan-sim scan-sim-final scan-sim-fault

CORNER_SETUP := flow/corners.tcl

# share of the failing endpoints that setup repair works on after the tree
export SETUP_REPAIR_PERCENT ?= 100

$(BUILD)/stamps/scan_stitch: $(BUILD)/3_2_detail_place.odb FORCE
	$(call stamp,$< flow/scan_stitch.tcl $(COMMON),)

$(BUILD)/3_3_scan_stitch.odb: $(BUILD)/stamps/scan_stitch
	$(call STAGE,scan_stitch)

$(BUILD)/scan_chains.txt: $(BUILD)/3_3_scan_stitch.odb

$(BUILD)/stamps/cts: $(BUILD)/3_3_scan_stitch.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/cts_trunk.tcl flow/cts_branches.tcl flow/level.tcl flow/clock_report.tcl $(CORNER_SETUP) $(COMMON),$(SETUP_REPAIR_PERCENT) $(CTS_BRANCH_WINDOW))

$(BUILD)/4_1_cts.odb: $(BUILD)/stamps/cts
	$(call STAGE,cts)

$(BUILD)/stamps/global_route: $(BUILD)/4_1_cts.odb FORCE
	$(call stamp,$< flow/global_route.tcl flow/route_overflow.tcl flow/clock_report.tcl $(CORNER_SETUP) $(COMMON),)

$(BUILD)/5_1_global_route.odb: $(BUILD)/stamps/global_route
	$(call STAGE,global_route)

# iterations of the detailed router; empty for the router's own limit
export DRT_END_ITER ?=

$(BUILD)/stamps/detail_route: $(BUILD)/5_1_global_route.odb FORCE
	$(call stamp,$< flow/detail_route.tcl $(COMMON),$(DRT_END_ITER))

$(BUILD)/5_2_detail_route.odb: $(BUILD)/stamps/detail_route
	$(call STAGE,detail_route)

# The final stage's input. ROUTED_REPAIR = vt-size (the default) takes it
# from the sizing round on the threshold-voltage swaps' database: the swaps
# mend setup and hold without new wires, but not the slew of a placement
# buffer's high-fanout net, which only the routed wires show (63 pins over
# 320 ps at SS on the thirteenth build's final database, worst 352.6 ps,
# every driver SLVT already), so the round buffers them and routes the
# changed nets again. vt takes it straight from the swaps, whose wires are
# the router's own; size from the sizing round after the port registers'
# clock round on the swaps' database (the sizing round alone read 0.7 to
# 30.8 ps worse than the swaps' database once extracted on the eighth
# build); 1 from the two repair rounds that move cells and route again
# (port registers, then setup and hold), whose routing has not converged on
# a routed build; 0 straight from detailed routing.
export ROUTED_REPAIR ?= vt-size
export ECO_CLOCK_INPUT := $(if $(filter size,$(ROUTED_REPAIR)),5_5_eco_vt,5_2_detail_route)
export ECO_SIZE_INPUT := $(if $(filter size,$(ROUTED_REPAIR)),5_3_eco_clock,5_5_eco_vt)
export ECO_SIZE_SPEF := $(if $(filter size,$(ROUTED_REPAIR)),5_3_eco_clock,5_2_detail_route)

# repair rounds on the routed database, each on parasitics extracted from it:
# port registers about the mean clock arrival, then setup and hold
$(BUILD)/stamps/extract_route: $(BUILD)/5_2_detail_route.odb FORCE
	$(call stamp,$< flow/extract.tcl $(COMMON),)

$(BUILD)/5_2_detail_route.spef: export EXTRACT_STAGE = 5_2_detail_route
$(BUILD)/5_2_detail_route.spef: $(BUILD)/stamps/extract_route
	$(call STAGE,extract)

$(BUILD)/stamps/eco_clock: $(BUILD)/$(ECO_CLOCK_INPUT).odb $(BUILD)/5_2_detail_route.spef FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/eco_clock.tcl flow/eco_ports.tcl flow/eco_common.tcl flow/clock_report.tcl $(CORNER_SETUP) $(COMMON),$(ECO_CLOCK_INPUT))

$(BUILD)/5_3_eco_clock.odb: $(BUILD)/stamps/eco_clock
	$(call STAGE,eco_clock)

$(BUILD)/stamps/extract_eco_clock: $(BUILD)/5_3_eco_clock.odb FORCE
	$(call stamp,$< flow/extract.tcl $(COMMON),)

$(BUILD)/5_3_eco_clock.spef: export EXTRACT_STAGE = 5_3_eco_clock
$(BUILD)/5_3_eco_clock.spef: $(BUILD)/stamps/extract_eco_clock
	$(call STAGE,extract)

$(BUILD)/stamps/eco: $(BUILD)/5_3_eco_clock.odb $(BUILD)/5_3_eco_clock.spef FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/eco.tcl flow/eco_common.tcl flow/clock_report.tcl $(CORNER_SETUP) $(COMMON),)

$(BUILD)/5_4_eco.odb: $(BUILD)/stamps/eco
	$(call STAGE,eco)

# setup and hold margins, in ps, that the routed rounds repair to
export SETUP_TARGET ?= 5
export HOLD_TARGET ?= 2

# Threshold-voltage swaps on the routed database: no cell moves and no wire
# changes, so no router runs and the extracted parasitics stay valid.
$(BUILD)/stamps/eco_vt: $(BUILD)/5_2_detail_route.odb $(BUILD)/5_2_detail_route.spef FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/eco_vt.tcl flow/eco_common.tcl $(CORNER_SETUP) $(COMMON),$(SETUP_TARGET) $(HOLD_TARGET))

$(BUILD)/5_5_eco_vt.odb: $(BUILD)/stamps/eco_vt
	$(call STAGE,eco_vt)

# sizing and hold round after the swaps; only its changed nets are routed
# again, and none longer than LONG_NET_UM (half perimeter, um)
export LONG_NET_UM ?= 30
$(BUILD)/stamps/eco_size: $(BUILD)/$(ECO_SIZE_INPUT).odb $(BUILD)/$(ECO_SIZE_SPEF).spef FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/eco_size.tcl flow/eco_common.tcl $(CORNER_SETUP) $(COMMON),$(SETUP_TARGET) $(HOLD_TARGET) $(LONG_NET_UM) $(ECO_SIZE_INPUT))

$(BUILD)/5_6_eco_size.odb: $(BUILD)/stamps/eco_size
	$(call STAGE,eco_size)

export FINAL_INPUT := $(if $(filter 0,$(ROUTED_REPAIR)),5_2_detail_route,$(if $(filter vt,$(ROUTED_REPAIR)),5_5_eco_vt,$(if $(filter size vt-size,$(ROUTED_REPAIR)),5_6_eco_size,5_4_eco)))

$(BUILD)/stamps/final: $(BUILD)/$(FINAL_INPUT).odb FORCE
	$(call stamp,$< flow/final.tcl $(COMMON),$(FINAL_INPUT))

$(BUILD)/6_final.odb: $(BUILD)/stamps/final
	$(call STAGE,final)

stitch: $(BUILD)/3_3_scan_stitch.odb
cts: $(BUILD)/4_1_cts.odb
global-route: $(BUILD)/5_1_global_route.odb
route: $(BUILD)/5_2_detail_route.odb
eco-clock: $(BUILD)/5_3_eco_clock.odb
eco: $(BUILD)/5_4_eco.odb
eco-vt: $(BUILD)/5_5_eco_vt.odb
eco-size: $(BUILD)/5_6_eco_size.odb
final: $(BUILD)/6_final.odb

# scan shift through every chain, and once through a chain with a flop bypassed
SCAN_SIM = BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) ORFS_VARS=$(ORFS_VARS) OPENROAD=$(OPENROAD) tests/scan/run.sh

scan-sim: $(BUILD)/3_3_scan_stitch.odb
	$(SCAN_SIM) $<

scan-sim-final: $(BUILD)/6_final.odb
	$(SCAN_SIM) $< final

scan-sim-fault: $(BUILD)/3_3_scan_stitch.odb
	$(SCAN_SIM) $< cut; test $$? -eq 1

# own checks on the final database, and the whole sign-off
.PHONY: cells cells-fault signoff

cells: $(BUILD)/6_final.odb
	TARGET_DB=$< $(OPENROAD) -exit -no_init tests/targets/check_cells.tcl

signoff: $(BUILD)/6_final.odb
	THREADS=$(THREADS) BUILD=$(BUILD) tests/signoff.sh

# clock arrival at the port registers after the tree, and its fault
CLOCK_CHECK = FLOW_HOME=$(FLOW_HOME) ORFS_VARS=$(ORFS_VARS) $(OPENROAD) -exit -no_init -threads $(THREADS) tests/clock/check_clock.tcl
.PHONY: clocks clocks-final clocks-eco clocks-fault utilization utilization-final utilization-fault

clocks: $(BUILD)/5_1_global_route.odb
	CLOCK_DB=$< $(CLOCK_CHECK)

# the final database with its own extracted parasitics
$(BUILD)/stamps/extract_final: $(BUILD)/6_final.odb FORCE
	$(call stamp,$< flow/extract.tcl $(COMMON),)

$(BUILD)/6_final.spef: export EXTRACT_STAGE = 6_final
$(BUILD)/6_final.spef: $(BUILD)/stamps/extract_final
	$(call STAGE,extract)

clocks-final: $(BUILD)/6_final.odb $(BUILD)/6_final.spef
	CLOCK_DB=$< CLOCK_SPEF=$(BUILD)/6_final.spef $(CLOCK_CHECK)

# the ECO's final database with its own extracted parasitics
build/eco/stamps/extract_final: build/eco/6_final.odb FORCE
	$(call stamp,$< flow/extract.tcl $(COMMON),)

build/eco/6_final.spef: build/eco/stamps/extract_final
	mkdir -p build/eco/logs
	EXTRACT_STAGE=6_final BUILD=build/eco FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) ORFS_VARS=$(ORFS_VARS) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -log build/eco/logs/extract.log flow/extract.tcl

clocks-eco: build/eco/6_final.odb build/eco/6_final.spef
	CLOCK_DB=$< CLOCK_SPEF=build/eco/6_final.spef $(CLOCK_CHECK)

clocks-fault: $(BUILD)/5_1_global_route.odb
	CLOCK_DB=$< BAD_DB=$(BUILD)/clock_bad.odb $(OPENROAD) -exit -no_init tests/clock/make_bad.tcl
	CLOCK_DB=$(BUILD)/clock_bad.odb $(CLOCK_CHECK) > $(BUILD)/logs/clock_fault.log; test $$? -eq 1
	grep -q "^FAIL .*intake.ready_q.* from the mean arrival" $(BUILD)/logs/clock_fault.log

# utilization at placement and at the final database, and its fault
utilization: $(BUILD)/3_2_detail_place.odb
	UTIL_DB=$< $(OPENROAD) -exit -no_init tests/utilization/check_utilization.tcl

utilization-final: $(BUILD)/6_final.odb
	UTIL_DB=$< $(OPENROAD) -exit -no_init tests/utilization/check_utilization.tcl

utilization-fault: $(BUILD)/3_2_detail_place.odb
	UTIL_DB=$< BAD_DB=$(BUILD)/utilization_bad.odb $(OPENROAD) -exit -no_init tests/utilization/make_bad.tcl
	UTIL_DB=$(BUILD)/utilization_bad.odb $(OPENROAD) -exit -no_init tests/utilization/check_utilization.tcl > $(BUILD)/logs/utilization_fault.log; test $$? -eq 1
	grep -q "$(if $(filter 1,$(FP_ECO_ROOM)),^FAIL room at,^FAIL utilization .* is over)" $(BUILD)/logs/utilization_fault.log

cells-fault: $(BUILD)/6_final.odb
	TARGET_DB=$< BAD_DB=$(BUILD)/cells_bad.odb $(OPENROAD) -exit -no_init tests/targets/make_bad_cells.tcl
	TARGET_DB=$(BUILD)/cells_bad.odb $(OPENROAD) -exit -no_init tests/targets/check_cells.tcl > $(BUILD)/logs/cells_fault.log; test $$? -eq 1
	grep -q "^FAIL SLVT share" $(BUILD)/logs/cells_fault.log
	grep -q "^FAIL hold buffers" $(BUILD)/logs/cells_fault.log

# clock gates whose enable starts at an input port, on a stage's database
GATES_ODB ?= 6_final.odb
GATES_SPEF ?= 6_final.spef
.PHONY: port-gates
port-gates: $(BUILD)/6_final.odb $(BUILD)/6_final.spef
	GATES_ODB=$(GATES_ODB) GATES_SPEF=$(GATES_SPEF) BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) ORFS_VARS=$(ORFS_VARS) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/port_gates.tcl
