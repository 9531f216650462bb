# Reports on the final layout: headroom around the registers that the restart clears touch, and the
# cells that the layout steps added to the synthesized netlist. Logs go to LAYOUT_REPORT_DIR.

LAYOUT_REPORT_DIR ?= $(FLOW_BUILD)/layout_reports
LAYOUT_REPORT_RUN = $(call FLOW,run RUN_SCRIPT=$(OBERALP_ROOT)/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(1) \
  LOG_DIR=$(LAYOUT_REPORT_DIR) REPORTS_DIR=$(LAYOUT_REPORT_DIR))

.PHONY: headroom cell-kinds placed-loop placed-slack

# The reports read the final database as it stands and never start a layout step.
headroom:
	test -s $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(LAYOUT_REPORT_DIR)
	$(call LAYOUT_REPORT_RUN,headroom)

# The parity loop's setup slack and the cell count on the placed design, the measure by which a change
# of synthesis is judged
placed-loop:
	test -s $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(LAYOUT_REPORT_DIR)
	$(call LAYOUT_REPORT_RUN,placed_loop)

# Saved stages of the layout, in flow order, whose inventories tell where each added cell came from
CELL_STAGES := 2_floorplan 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized \
  3_5_place_dp 4_1_cts 5_1_grt 5_2_route 5_3_fillcell 6_final

cell-kinds:
	test -s $(FLOW_RESULTS)/6_final.odb
	test -s $(SYNTH_NETLIST)
	mkdir -p $(LAYOUT_REPORT_DIR)
	@pids=; for stage in $(CELL_STAGES); do \
	  STAGE=$$stage INVENTORY=$(LAYOUT_REPORT_DIR)/inventory_$$stage.txt \
	    $(call FLOW,run RUN_SCRIPT=$(OBERALP_ROOT)/scripts/stage_inventory.tcl RUN_LOG_NAME_STEM=inventory_$$stage \
	    LOG_DIR=$(LAYOUT_REPORT_DIR) REPORTS_DIR=$(LAYOUT_REPORT_DIR) NUM_CORES=1) \
	    > $(LAYOUT_REPORT_DIR)/inventory_$$stage.out 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h 'stage_inventory:' $(LAYOUT_REPORT_DIR)/inventory_*.out; exit $$status
	SYNTH_NETLIST=$(SYNTH_NETLIST) SYNTH_RESULTS=$(SYNTH_BUILD)/results.txt \
	  CELL_STAGES="$(CELL_STAGES)" INVENTORY_DIR=$(LAYOUT_REPORT_DIR) \
	  $(call LAYOUT_REPORT_RUN,cell_kinds)

# Setup slack and TNS at the slow corner on the placed design before the clock tree, the figure by
# which the setup repair at placement is judged. PLACED_STAGE and PLACED_SDC name its database and
# constraints.
PLACED_STAGE ?= 3_5_place_dp
PLACED_SDC   ?= $(FLOW_SDC)

placed-slack:
	mkdir -p $(LAYOUT_REPORT_DIR)
	PLACED_STAGE=$(PLACED_STAGE) PLACED_SDC=$(PLACED_SDC) $(call LAYOUT_REPORT_RUN,placed_slack)
