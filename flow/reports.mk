# Reports on the final layout: headroom around the registers that the restart clears touch, and the
# cells that the layout steps added to the synthesized netlist. Logs go to LAYOUT_REPORT_DIR.

LAYOUT_REPORT_DIR ?= $(FLOW_BUILD)/layout_reports
LAYOUT_REPORT_RUN = $(call FLOW,run RUN_SCRIPT=$(OBERALP_ROOT)/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(1) \
  LOG_DIR=$(LAYOUT_REPORT_DIR) REPORTS_DIR=$(LAYOUT_REPORT_DIR))

.PHONY: headroom cell-kinds

# The reports read the final database as it stands and never start a layout step.
headroom:
	test -s $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(LAYOUT_REPORT_DIR)
	$(call LAYOUT_REPORT_RUN,headroom)

cell-kinds:
	test -s $(FLOW_RESULTS)/6_final.odb
	test -s $(SYNTH_NETLIST)
	mkdir -p $(LAYOUT_REPORT_DIR)
	SYNTH_NETLIST=$(SYNTH_NETLIST) SYNTH_RESULTS=$(FLOW_BUILD)/synth/results.txt \
	  $(call LAYOUT_REPORT_RUN,cell_kinds)
