# oberalp_tx: testbench, synthesis, layout through placement, equivalence and sign-off

.DEFAULT_GOAL := help

include flow/flow.mk
include tools/bench.mk
include tools/netlist_checks.mk
include flow/reports.mk
include eco/restart.mk
include flow/eco.mk

.PHONY: help unit trace-compare signoff signoff-early ci picture handoff

help:
	@echo "Layout targets take OUTLINE=full (default; build/flow, build/restart) or OUTLINE=compact"
	@echo "(build/compact, build/compact_restart), with the outline's settings from flow/outline/."
	@echo "make bench            every testbench run on the RTL"
	@echo "make unit             the units' own benches; make restart-unit the restart revision's calendar bench"
	@echo "make trace-compare    lane traces of the sustained workload against the first verified release"
	@echo "make synth | floorplan | place | equivalence | check-floorplan"
	@echo "make signoff-early    early sign-off on the placed design"
	@echo "make signoff          both revisions in both outlines to GDS (each restart revision by its ECO), the"
	@echo "                      whole sign-off run of each and the project's own checks; signoff-base |"
	@echo "                      signoff-restart one revision of OUTLINE"
	@echo "make restart-src | restart-synth | restart-bench | restart-trace-compare | restart-final |"
	@echo "  restart-equivalence   the restart revision: patched copy, synthesis, testbench, traces, ECO, proof"
	@echo "make restart-spare-need   what the restart needs as a metal-only ECO, by spare kind and region"
	@echo "make restart-decode-proof | test-restart-decode-proof   the restart register against the access-cycle"
	@echo "                      request, proved from reset, and the proof on a planted fault"
	@echo "make test-check-decode | test-restart-equivalence   the decode's check and the ECO's equivalence on faults"
	@echo "make placed-slack     setup slack at SS on the placed design, before the clock tree"
	@echo "make check-layout | scan-check | reset-check   the project's own checks of the final layout"
	@echo "make test-check-layout | test-scan-check | test-reset-check   the same checks on planted faults"
	@echo "make handoff          GDS, DEF, LEF, Liberty for both corners, netlist, SPEF and an SDC for each mode,"
	@echo "                      read back and checked, in build/handoff/base, restart, compact and compact_restart"
	@echo "make handoff-base | handoff-restart   the same for one revision of OUTLINE"
	@echo "make test-check-views the view checks on planted faults"
	@echo "make compare-layouts REFERENCE=DIR   full-size final layouts against the build of an earlier commit"

# Sign-off configurations, netlist checks and pictures of the outline (OUTLINE=full or compact)
ifeq ($(OUTLINE),full)
CONFIG_NAME    := oberalp_tx
BASE_NETCHECK  := build/netcheck
HANDOFF_NAMES  := base=base restart=restart
PICTURE        := doc/images/layout.png
else
CONFIG_NAME    := oberalp_tx_$(OUTLINE)
BASE_NETCHECK  := $(FLOW_BUILD)/netcheck
HANDOFF_NAMES  := base=$(OUTLINE) restart=$(OUTLINE)_restart
PICTURE        := doc/images/layout_$(OUTLINE).png
endif
BASE_CONFIG    := signoff/$(CONFIG_NAME).toml
RESTART_CONFIG := signoff/$(CONFIG_NAME)_restart.toml
handoff_name    = $(lastword $(subst =, ,$(filter $(1)=%,$(HANDOFF_NAMES))))

unit:
	tests/unit/run_rs_encoder.sh
	tests/unit/run_front.sh
	tests/unit/run_back.sh
	tests/unit/run_ref_selftest.sh
	tests/unit/run_calendar.sh base 1 5

trace-compare:
	tests/trace/trace_compare.sh

signoff-early: $(PLACED_DEF)
	signoff run $(BASE_CONFIG) --early $(PLACED_DEF)

# Sign-off of both revisions in both outlines, each followed by the checks that it does not make.
# Every step runs, and any failure fails the target. SIGNOFF_FLAGS=--record renews runs/signoff.csv
# after a change that moves the figures. signoff-base and signoff-restart run one revision of the
# outline that OUTLINE names.
SIGNOFF_FLAGS ?=

.PHONY: signoff-base signoff-restart

signoff:
	@status=0; \
	for outline in full compact; do \
	  $(MAKE) --no-print-directory signoff-base OUTLINE=$$outline || status=1; \
	  $(MAKE) --no-print-directory signoff-restart OUTLINE=$$outline || status=1; \
	done; \
	exit $$status

signoff-base: final
	@status=0; \
	signoff run $(BASE_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-layout || status=1; \
	$(MAKE) --no-print-directory scan-check CHECK_NETLIST=$(FINAL_NETLIST) NETCHECK_BUILD=$(BASE_NETCHECK) || status=1; \
	$(MAKE) --no-print-directory reset-check CHECK_NETLIST=$(FINAL_NETLIST) NETCHECK_BUILD=$(BASE_NETCHECK) || status=1; \
	exit $$status

signoff-restart: restart-final restart-synth
	@status=0; \
	$(MAKE) --no-print-directory restart-equivalence || status=1; \
	signoff run $(RESTART_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory restart-check-layout || status=1; \
	$(MAKE) --no-print-directory restart-scan-check || status=1; \
	$(MAKE) --no-print-directory restart-reset-check || status=1; \
	exit $$status

ci:
	.ci/run

# Hand-off views of each revision in each outline: build/handoff/base, restart, compact and
# compact_restart
HANDOFF_DIR   := $(CURDIR)/build/handoff
HANDOFF_MODES := func shift
PYTHON_EXE    ?= python3

# Final layout of each revision: DEF, GDS, netlist and SPEF, in that order
base_FILES    = $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(FLOW_RESULTS)/6_final.spef
restart_FILES = $(addprefix $(RESTART_FINAL)/oberalp_tx.,def gds v spef)

# $(call flow_variables,FILE): the flow's libraries and technology LEF, as printed into FILE
flow_variables = $(foreach name,SLOW_LIB_FILES FAST_LIB_FILES TECH_LEF,$(name)="$$(sed -n 's/^$(name): //p' $(1))")

# $(call in_parallel,COMMAND WITH $$item,ITEMS): each item in a session of its own, any failure fails
in_parallel = pids=; for item in $(2); do $(1) & pids="$$pids $$!"; done; \
  status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status

.PHONY: handoff-base handoff-restart test-check-views
handoff:
	$(MAKE) --no-print-directory handoff-base handoff-restart OUTLINE=full
	$(MAKE) --no-print-directory handoff-base handoff-restart OUTLINE=compact
	$(MAKE) --no-print-directory test-check-views

handoff-base: $(FINAL_GDS)
handoff-restart: $(RESTART_GDS)
handoff-base handoff-restart: HANDOFF_OUT = $(HANDOFF_DIR)/$(call handoff_name,$*)
handoff-base handoff-restart: HANDOFF_ENV = HANDOFF_REVISION=$* HANDOFF_OUT=$(HANDOFF_OUT) \
  HANDOFF_DEF=$(word 1,$($*_FILES)) HANDOFF_NETLIST=$(word 3,$($*_FILES)) HANDOFF_SPEF=$(word 4,$($*_FILES)) \
  $(call flow_variables,$(HANDOFF_OUT)/work/flow.txt)
handoff-base handoff-restart: handoff-%:
	@for file in $($*_FILES); do \
	  test -s $$file || { echo "handoff $*: $$file is missing, so the $* revision has no final layout yet"; exit 1; }; \
	done
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_OUT)/work
	$(call FLOW,print-SLOW_LIB_FILES print-FAST_LIB_FILES print-TECH_LEF) > $(HANDOFF_OUT)/work/flow.txt

# Constraints of each mode, resolved on the final netlist
	@$(call in_parallel,$(HANDOFF_ENV) HANDOFF_MODE=$$item HANDOFF_MODE_SDC=$(CURDIR)/constraints/$$item.sdc \
	  sta -no_splash -exit $(CURDIR)/scripts/handoff_sdc.tcl > $(HANDOFF_OUT)/work/sdc_$$item.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_OUT)/work/sdc_$$item.log; false; },$(HANDOFF_MODES))

# Timing views and abstract, one corner to a session, from the functional constraints without
# their driving cells, which would count the clock port's driver into every arc
	sed '/^set_driving_cell/d' $(HANDOFF_OUT)/func.sdc > $(HANDOFF_OUT)/work/views.sdc
	for corner in slow fast; do \
	  $(HANDOFF_ENV) HANDOFF_SDC=$(HANDOFF_OUT)/work/views.sdc \
	    $(call FLOW,run RUN_SCRIPT=$(CURDIR)/scripts/handoff_views.tcl \
	    RUN_LOG_NAME_STEM=handoff_$(call handoff_name,$*)_$$corner CORNERS=$$corner) > $(HANDOFF_OUT)/work/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_OUT)/work/views_$$corner.log; exit 1; }; \
	done

# Layout, netlist and parasitics
	cp $(word 1,$($*_FILES)) $(HANDOFF_OUT)/oberalp_tx.def
	cp $(word 2,$($*_FILES)) $(HANDOFF_OUT)/oberalp_tx.gds
	cp $(word 3,$($*_FILES)) $(HANDOFF_OUT)/oberalp_tx.v
	cp $(word 4,$($*_FILES)) $(HANDOFF_OUT)/oberalp_tx.spef

# Read-back of every view
	@$(call in_parallel,$(HANDOFF_ENV) CHECK_VIEW=sdc CHECK_SDC=$(HANDOFF_OUT)/$$item.sdc \
	  CHECK_NETLIST=$(HANDOFF_OUT)/oberalp_tx.v sta -no_splash -exit $(CURDIR)/scripts/check_views.tcl \
	  > $(HANDOFF_OUT)/work/check_$$item.log 2>&1 || { grep FAIL $(HANDOFF_OUT)/work/check_$$item.log; false; },$(HANDOFF_MODES))
	@for corner in slow fast; do \
	  $(HANDOFF_ENV) CHECK_VIEW=liberty CHECK_LIBERTY=$(HANDOFF_OUT)/oberalp_tx_$$corner.lib CHECK_WORK=$(HANDOFF_OUT)/work \
	    sta -no_splash -exit $(CURDIR)/scripts/check_views.tcl > $(HANDOFF_OUT)/work/check_$$corner.log 2>&1 \
	    || { grep FAIL $(HANDOFF_OUT)/work/check_$$corner.log; exit 1; }; \
	done
	@$(HANDOFF_ENV) CHECK_VIEW=lef CHECK_LEF=$(HANDOFF_OUT)/oberalp_tx.lef \
	  CHECK_LIBERTY=$(HANDOFF_OUT)/oberalp_tx_slow.lib CHECK_WORK=$(HANDOFF_OUT)/work \
	  openroad -no_splash -exit $(CURDIR)/scripts/check_views.tcl > $(HANDOFF_OUT)/work/check_lef.log 2>&1 \
	  || { grep FAIL $(HANDOFF_OUT)/work/check_lef.log; exit 1; }
	$(PYTHON_EXE) scripts/check_gds.py $(HANDOFF_OUT)/oberalp_tx.gds $(HANDOFF_OUT)/oberalp_tx.lef oberalp_tx
	@grep -h 'check_views: .* passed' $(HANDOFF_OUT)/work/check_*.log

# Figures for the integration guide
	$(PYTHON_EXE) scripts/handoff_figures.py $(HANDOFF_OUT) > $(HANDOFF_OUT)/figures.txt
	cat $(HANDOFF_OUT)/figures.txt
	ls -l $(HANDOFF_OUT)

# The view checks must fail on the planted faults of tests/cases, with each expected line: an SDC
# against the base revision's netlist, and faults made from the base revision's views (an abstract
# without its clk pin, a timing view whose cell has another name, a GDS with another top cell, a fast
# view with the slow view's delays).
VIEW_FAULT_CASE := $(CURDIR)/tests/cases/view_faults
FAULT_DIR = $(HANDOFF_DIR)/faults

test-check-views:
	@test -s $(HANDOFF_DIR)/base/oberalp_tx.lef || { echo "test-check-views: make handoff-base first"; exit 1; }
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)
	awk '/^  PIN clk$$/, /^  END clk$$/ { next } { print }' $(HANDOFF_DIR)/base/oberalp_tx.lef > $(FAULT_DIR)/oberalp_tx.lef
	sed 's/^  cell ("oberalp_tx")/  cell ("oberalp_rx")/' $(HANDOFF_DIR)/base/oberalp_tx_slow.lib > $(FAULT_DIR)/oberalp_tx_slow.lib
	$(PYTHON_EXE) -c "import klayout.db as db; layout = db.Layout(); layout.create_cell('scratch'); \
	  layout.write('$(FAULT_DIR)/oberalp_tx.gds')"
	if $(call flow_variables,$(HANDOFF_DIR)/base/work/flow.txt) CHECK_VIEW=sdc CHECK_SDC=$(VIEW_FAULT_CASE).sdc \
	  CHECK_NETLIST=$(HANDOFF_DIR)/base/oberalp_tx.v sta -no_splash -exit scripts/check_views.tcl \
	  > $(FAULT_DIR)/sdc.log 2>&1; then echo "check_views passed an SDC with planted faults"; exit 1; fi
	if $(call flow_variables,$(HANDOFF_DIR)/base/work/flow.txt) CHECK_VIEW=lef CHECK_LEF=$(FAULT_DIR)/oberalp_tx.lef \
	  CHECK_LIBERTY=$(HANDOFF_DIR)/base/oberalp_tx_slow.lib CHECK_WORK=$(FAULT_DIR) \
	  openroad -no_splash -exit scripts/check_views.tcl > $(FAULT_DIR)/lef.log 2>&1; then \
	  echo "check_views passed an abstract without its clk pin"; exit 1; fi
	if CHECK_VIEW=liberty CHECK_LIBERTY=$(FAULT_DIR)/oberalp_tx_slow.lib CHECK_WORK=$(FAULT_DIR) \
	  sta -no_splash -exit scripts/check_views.tcl > $(FAULT_DIR)/liberty.log 2>&1; then \
	  echo "check_views passed a timing view without the cell oberalp_tx"; exit 1; fi
	if $(PYTHON_EXE) scripts/check_gds.py $(FAULT_DIR)/oberalp_tx.gds $(HANDOFF_DIR)/base/oberalp_tx.lef oberalp_tx \
	  > $(FAULT_DIR)/gds.log 2>&1; then echo "check_gds passed a GDS without the top cell oberalp_tx"; exit 1; fi
	mkdir -p $(FAULT_DIR)/mixed
	cp $(HANDOFF_DIR)/base/oberalp_tx.lef $(FAULT_DIR)/mixed/
	for corner in slow fast; do cp $(HANDOFF_DIR)/base/oberalp_tx_slow.lib $(FAULT_DIR)/mixed/oberalp_tx_$$corner.lib; done
	if $(PYTHON_EXE) scripts/handoff_figures.py $(FAULT_DIR)/mixed > $(FAULT_DIR)/mixed.log 2>&1; then \
	  echo "handoff_figures passed a fast view with the slow view's delays"; exit 1; fi
	while read -r line; do \
	  cat $(FAULT_DIR)/*.log | grep -Eq "$$line" || { echo "not reported: $$line"; exit 1; }; \
	done < $(VIEW_FAULT_CASE).expected
	@echo "check_views failed on every planted fault"

# Full-size layouts of this build against a build of an earlier commit (REFERENCE, its build folder):
# the base's and the restart revision's final DEF byte for byte, and their GDS with zero dates
.PHONY: compare-layouts
compare-layouts:
	@test -n "$(REFERENCE)" || { echo "compare-layouts: give REFERENCE, the build folder of the commit to compare with"; exit 1; }
	scripts/compare_layouts.sh $(REFERENCE) build flow/final restart/final

# Layout picture for the README, from the routed design, drawn by OpenROAD
.PHONY: picture
picture: $(FINAL_GDS)
	DEF=$(FINAL_DEF) PNG=$(FLOW_BUILD)/layout_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1
	convert $(FLOW_BUILD)/layout_full.png -resize 900x $(PICTURE)
