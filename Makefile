# oberalp_tx: testbench, synthesis, layout through placement, equivalence and sign-off

.DEFAULT_GOAL := help

include flow/flow.mk
include tools/bench.mk
include tools/netlist_checks.mk
include flow/reports.mk
include eco/restart.mk

.PHONY: help unit trace-compare signoff signoff-early ci picture handoff

help:
	@echo "make bench            every testbench run on the RTL"
	@echo "make unit             the units' own benches"
	@echo "make trace-compare    lane traces of the sustained workload against the first verified release"
	@echo "make synth | floorplan | place | equivalence | check-floorplan"
	@echo "make signoff-early    early sign-off on the placed design"
	@echo "make signoff          the layout to GDS, the whole sign-off run and the project's own checks"
	@echo "make check-layout | scan-check | reset-check   the project's own checks of the final layout"
	@echo "make test-check-layout | test-scan-check | test-reset-check   the same checks on planted faults"
	@echo "make handoff          GDS, LEF, Liberty for both corners, netlist, SPEF and SDC in build/handoff"

unit:
	tests/unit/run_rs_encoder.sh
	tests/unit/run_front.sh
	tests/unit/run_back.sh
	tests/unit/run_ref_selftest.sh

trace-compare:
	tests/trace/trace_compare.sh

signoff-early: $(PLACED_DEF)
	signoff run signoff/oberalp_tx.toml --early $(PLACED_DEF)

# Sign-off, then the checks that it does not make. Every step runs, and any failure fails the target.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=

signoff: final
	@status=0; \
	signoff run signoff/oberalp_tx.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-layout || status=1; \
	$(MAKE) --no-print-directory scan-check || status=1; \
	$(MAKE) --no-print-directory reset-check || status=1; \
	exit $$status

ci:
	.ci/run

# Hand-off views of the final layout
# The timing views come from the final constraints without their driving cells, which would count the
# clock port's driver into every arc, one corner to a session.
HANDOFF_DIR := $(CURDIR)/build/handoff

handoff: $(FINAL_GDS)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	sed '/^set_driving_cell/d' $(FLOW_RESULTS)/6_final.sdc > $(FLOW_RESULTS)/6_views.sdc
	for corner in slow fast; do \
	  HANDOFF_DIR=$(HANDOFF_DIR) $(call FLOW,run RUN_SCRIPT=$(CURDIR)/scripts/handoff_views.tcl \
	    RUN_LOG_NAME_STEM=handoff_$$corner CORNERS=$$corner) > $(HANDOFF_DIR)/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_DIR)/views_$$corner.log; exit 1; }; \
	done
	cp $(FINAL_GDS) $(FINAL_DEF) $(FINAL_NETLIST) $(HANDOFF_DIR)/
	cp $(FLOW_RESULTS)/6_final.spef $(HANDOFF_DIR)/oberalp_tx.spef
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)

# Layout picture for the README, from the routed design, drawn by OpenROAD
.PHONY: picture
picture: $(FINAL_GDS)
	DEF=$(FINAL_DEF) PNG=$(CURDIR)/build/layout_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/picture.tcl > build/picture.log 2>&1
	convert build/layout_full.png -resize 900x doc/images/layout.png
