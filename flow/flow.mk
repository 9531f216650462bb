# Synthesis and the layout flow to the final GDS. A stage runs again when the content of its
# inputs changes: each stage depends on a stamp that holds its inputs' hashes and is rewritten only
# when they differ.

OBERALP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(OBERALP_ROOT)/tools/tools.mk

FLOW_CONFIG  := $(OBERALP_ROOT)/flow/config.mk

# Outline: full (build/flow) or compact (build/compact), one flow with the outline's settings
# (flow/outline/). Synthesis is the same for both and stays in the full size's folder.
OUTLINE ?= full
export OUTLINE
ifeq ($(OUTLINE),full)
FLOW_BUILD ?= $(OBERALP_ROOT)/build/flow
else
FLOW_BUILD ?= $(OBERALP_ROOT)/build/$(OUTLINE)
endif
SYNTH_BUILD := $(OBERALP_ROOT)/build/flow/synth
SYNTH_STAMP := $(OBERALP_ROOT)/build/flow/stamps/synth
export WORK_HOME := $(FLOW_BUILD)
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/oberalp_tx/base
FLOW_STAMPS  := $(FLOW_BUILD)/stamps
FLOW_SDC     ?= $(OBERALP_ROOT)/constraints/func.sdc
RTL_SOURCES  ?= $(wildcard $(OBERALP_ROOT)/rtl/*_pkg.sv) \
                $(filter-out %_pkg.sv,$(wildcard $(OBERALP_ROOT)/rtl/*.sv))

SYNTH_NETLIST := $(SYNTH_BUILD)/oberalp_tx.v
SYNTH_BORDERS := $(SYNTH_BUILD)/borders.txt

# Units that synthesis builds apart, each with the ports of the RTL: those that the restart revision
# leaves alone. Its synthesis keeps the base's border times for them (SYNTH_BORDERS), so that their
# cells come out the same in both revisions and the proofs between the two find every inner point.
# The calendar, the distributor, the register file, the register port and the top stay flat.
SYNTH_KEEP_UNITS := ingress staging_buffer frame_stage transcoder context_store rs_encoder
FLOORPLAN_DB  := $(FLOW_RESULTS)/2_floorplan.odb
PLACED_DEF    := $(FLOW_BUILD)/place/placed.def
PLACED_NETLIST := $(FLOW_BUILD)/place/placed.v
CTS_DB          := $(FLOW_RESULTS)/4_cts.odb
GLOBAL_ROUTE_DB := $(FLOW_RESULTS)/5_1_grt.odb
ROUTED_DB       := $(FLOW_RESULTS)/5_2_route.odb
FINAL_DEF       := $(FLOW_BUILD)/final/oberalp_tx.def
FINAL_GDS       := $(FLOW_BUILD)/final/oberalp_tx.gds
FINAL_NETLIST   := $(FLOW_BUILD)/final/oberalp_tx.v

# $(call stamp,STAMP,FILES,WORDS)
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "$(3)"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

.PHONY: synth synth-units floorplan place cts grt route final equivalence check-flow check-floorplan \
  test-check-floorplan check-layout test-check-layout FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACED_DEF)
cts: $(CTS_DB)
grt: $(GLOBAL_ROUTE_DB)
route: $(ROUTED_DB)
final: $(FINAL_GDS)
equivalence: $(FLOW_BUILD)/equivalence/passed

# Synthesis
$(SYNTH_STAMP): FORCE
	$(call stamp,$@,$(RTL_SOURCES) $(FLOW_SDC) $(SYNTHESIS_SCRIPTS),$(TOOL_VERSIONS) $(SYNTH_KEEP_UNITS))

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	rm -rf $(SYNTH_BUILD)
	mkdir -p $(SYNTH_BUILD)
	printf '%s\n' $(RTL_SOURCES) > $(SYNTH_BUILD)/sources.txt
	$(call SYNTHESIZE,oberalp_tx,$(SYNTH_BUILD)/sources.txt,$(FLOW_SDC),$(SYNTH_BUILD))
	grep -E '^(cells|registers|area|worst slack)' $(SYNTH_BUILD)/results.txt

# Cell count by unit, from a build that keeps the units apart
synth-units: $(SYNTH_NETLIST)
	rm -rf $(FLOW_BUILD)/units
	mkdir -p $(FLOW_BUILD)/units
	$(call SYNTHESIZE,oberalp_tx,$(SYNTH_BUILD)/sources.txt,$(FLOW_SDC),$(FLOW_BUILD)/units,units)
	awk '/^=== /{unit=$$2} /^ +[0-9]+ +[0-9.]+ cells$$/{print unit, $$1, $$2}' $(FLOW_BUILD)/units/cells_by_unit.txt \
	  | sort -k2 -n -r > $(FLOW_BUILD)/units/cells.txt
	cat $(FLOW_BUILD)/units/cells.txt

# Floorplan: outline, scan swap, register files, pins, taps and power grid
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(FLOW_CONFIG) $(OBERALP_ROOT)/flow/outline/$(OUTLINE).mk $(FLOW_SDC) \
  $(addprefix $(OBERALP_ROOT)/flow/,floorplan.tcl scan.tcl pdn.tcl place.tcl)

$(FLOW_STAMPS)/floorplan: $(SYNTH_NETLIST) FORCE
	$(call stamp,$@,$(FLOORPLAN_INPUTS),$(TOOL_VERSIONS))

$(FLOORPLAN_DB): $(FLOW_STAMPS)/floorplan
	rm -rf $(FLOW_RESULTS) $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(call FLOW,do-1_synth do-floorplan)

# Placement: first global placement, spares and scan chains, pins, global placement, repair and
# legalisation
PLACE_INPUTS = $(FLOW_STAMPS)/floorplan $(addprefix $(OBERALP_ROOT)/flow/,place.tcl scan.tcl spares.tcl spare_plan.tcl \
  spare_kinds.txt resize.tcl ties.tcl place_repair.tcl)

$(FLOW_STAMPS)/place: FORCE | $(FLOORPLAN_DB)
	$(call stamp,$@,$(PLACE_INPUTS),$(TOOL_VERSIONS))

$(PLACED_DEF): $(FLOW_STAMPS)/place
	$(call FLOW,do-place)
	$(call FLOW,3_place.odb.def 3_place.odb.v)
	mkdir -p $(dir $@)
	cp $(FLOW_RESULTS)/3_place.odb.v $(PLACED_NETLIST)
	cp $(FLOW_RESULTS)/3_place.odb.def $@

# Clock tree: register files off the clock nets, one tree for each clock, register files onto the
# leaves, scan chains stitched again by leaf, port budgets from the built tree, setup and hold repair
# at both corners
CTS_INPUTS = $(FLOW_STAMPS)/place $(addprefix $(OBERALP_ROOT)/flow/,cts.tcl cts_repair.tcl scan_leaves.tcl)

$(FLOW_STAMPS)/cts: FORCE | $(PLACED_DEF)
	$(call stamp,$@,$(CTS_INPUTS),$(TOOL_VERSIONS) $(CTS_ARGS))

$(CTS_DB): $(FLOW_STAMPS)/cts
	$(call FLOW,do-cts)

# Global route, with repair on its parasitics and antenna repair. In the compact outline, any gcell
# edge over capacity at its end stops it (route_overflow.tcl).
$(FLOW_STAMPS)/grt: FORCE | $(CTS_DB)
	$(call stamp,$@,$(FLOW_STAMPS)/cts $(addprefix $(OBERALP_ROOT)/flow/,route.tcl route_overflow.tcl),$(TOOL_VERSIONS))

$(GLOBAL_ROUTE_DB): $(FLOW_STAMPS)/grt
	$(call FLOW,do-5_1_grt)

# Detailed route, then repair on its extracted parasitics
$(FLOW_STAMPS)/route: FORCE | $(GLOBAL_ROUTE_DB)
	$(call stamp,$@,$(FLOW_STAMPS)/grt $(POST_DETAIL_ROUTE_TCL),$(TOOL_VERSIONS))

$(ROUTED_DB): $(FLOW_STAMPS)/route
	$(call FLOW,do-5_2_route)

# Fill cells, extraction and the final database, DEF and netlist, then the merged GDS. The GDS writer
# dates each library and structure record with the time of writing, so the final GDS takes zero dates,
# and two builds of one commit give the same bytes.
FINAL_INPUTS = $(FLOW_STAMPS)/route $(OBERALP_ROOT)/flow/final.tcl $(OBERALP_ROOT)/scripts/gds_dates.py

$(FLOW_STAMPS)/final: FORCE | $(ROUTED_DB)
	$(call stamp,$@,$(FINAL_INPUTS),$(TOOL_VERSIONS))

$(FINAL_GDS): $(FLOW_STAMPS)/final
	$(call FLOW,do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds)
	mkdir -p $(dir $@)
	cp $(FLOW_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(FLOW_RESULTS)/6_final.v $(FINAL_NETLIST)
	python3 $(OBERALP_ROOT)/scripts/gds_dates.py $(FLOW_RESULTS)/6_final.gds $@

# Equivalence of the placed netlist with the RTL
$(FLOW_STAMPS)/equivalence: $(PLACED_DEF) FORCE
	$(call stamp,$@,$(PLACED_NETLIST) $(SYNTH_NETLIST) $(RTL_SOURCES) $(EQUIVALENCE_SCRIPTS),$(TOOL_VERSIONS))

$(FLOW_BUILD)/equivalence/passed: $(FLOW_STAMPS)/equivalence
	rm -f $@
	$(call EQUIVALENCE,$(SYNTH_BUILD)/sources.txt,$(SYNTH_NETLIST),$(SYNTH_BUILD)/stages,$(PLACED_NETLIST),$(FLOW_BUILD)/equivalence/run)
	touch $@

# Checks of the placed design: the flow's constraints, macros and supplies, then the floorplan and
# scan targets
CHECK_SDC_FILES ?= $(OBERALP_ROOT)/constraints/func.sdc $(OBERALP_ROOT)/constraints/shift.sdc

check-flow: $(PLACED_DEF)
	CHECK_SDC_FILES="$(CHECK_SDC_FILES)" \
	  $(call FLOW,run RUN_SCRIPT=$(OBERALP_ROOT)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow)

# The starting utilization is read on the database before placement's repairs, the rest on the
# placed design.
check-floorplan: $(PLACED_DEF)
	FLOORPLAN_CHECK_STAGE=3_2_place_iop \
	  $(call FLOW,run RUN_SCRIPT=$(OBERALP_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_start)
	$(call FLOW,run RUN_SCRIPT=$(OBERALP_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan)

# The floorplan check must fail on the planted faults of tests/cases, with each expected line.
FAULT_CASE := $(OBERALP_ROOT)/tests/cases/floorplan_faults
START_FAULT_CASE := $(OBERALP_ROOT)/tests/cases/floorplan_start_faults

test-check-floorplan: $(PLACED_DEF)
	if $(call FLOW,run RUN_SCRIPT=$(FAULT_CASE).tcl RUN_LOG_NAME_STEM=floorplan_faults) \
	  > $(FLOW_BUILD)/floorplan_faults.log 2>&1; then \
	  echo "check_floorplan passed a design with planted faults"; exit 1; fi
	if FLOORPLAN_CHECK_STAGE=3_2_place_iop $(call FLOW,run RUN_SCRIPT=$(START_FAULT_CASE).tcl \
	  RUN_LOG_NAME_STEM=floorplan_start_faults) > $(FLOW_BUILD)/floorplan_start_faults.log 2>&1; then \
	  echo "check_floorplan passed a floorplan with planted faults"; exit 1; fi
	cat $(FLOW_BUILD)/floorplan_faults.log $(FLOW_BUILD)/floorplan_start_faults.log > $(FLOW_BUILD)/floorplan_all_faults.log
	while read -r line; do \
	  grep -Eq "$$line" $(FLOW_BUILD)/floorplan_all_faults.log || { echo "not reported: $$line"; exit 1; }; \
	done < $(FAULT_CASE).expected
	@echo "check_floorplan failed on every planted fault"

# Checks of the layout that sign-off does not make: SLVT share, utilization, cells and hold buffers
# that the layout adds, insertion delay and skew at the port registers. LAYOUT_STAGE names the
# database, the final one by default.
LAYOUT_STAGE ?= 6_final

check-layout: $(FINAL_GDS)
	LAYOUT_STAGE=$(LAYOUT_STAGE) SYNTH_RESULTS=$(SYNTH_BUILD)/results.txt \
	  $(call FLOW,run RUN_SCRIPT=$(OBERALP_ROOT)/scripts/check_layout.tcl RUN_LOG_NAME_STEM=check_layout)

# The layout check must fail on the planted faults of tests/cases, with each expected line.
LAYOUT_FAULT_CASE := $(OBERALP_ROOT)/tests/cases/layout_faults

test-check-layout: $(CTS_DB)
	if SYNTH_RESULTS=$(SYNTH_BUILD)/results.txt $(call FLOW,run RUN_SCRIPT=$(LAYOUT_FAULT_CASE).tcl RUN_LOG_NAME_STEM=layout_faults) \
	  > $(FLOW_BUILD)/layout_faults.log 2>&1; then \
	  echo "check_layout passed a design with planted faults"; exit 1; fi
	while read -r line; do \
	  grep -Eq "$$line" $(FLOW_BUILD)/layout_faults.log || { echo "not reported: $$line"; exit 1; }; \
	done < $(LAYOUT_FAULT_CASE).expected
	@echo "check_layout failed on every planted fault"
