# Restart revision: the ECO on the routed base, its final views, and its equivalence with the
# patched RTL. Included after eco/restart.mk, whose build folder and synthesis it uses. The base's
# final database is the start, and its build is left as it is.

# Each outline's restart layout has a folder of its own. The patched RTL, its synthesis and the
# spares' new logic are the same for both and stay in RESTART_BUILD.
ifeq ($(OUTLINE),full)
RESTART_LAYOUT ?= $(RESTART_BUILD)
else
RESTART_LAYOUT ?= $(OBERALP_ROOT)/build/$(OUTLINE)_restart
endif
RESTART_FLOW    := $(RESTART_LAYOUT)/flow
RESTART_RESULTS := $(RESTART_FLOW)/results/asap7/oberalp_tx/restart
RESTART_FINAL   := $(RESTART_LAYOUT)/final
RESTART_GDS     := $(RESTART_FINAL)/oberalp_tx.gds
RESTART_FLOW_ARGS = WORK_HOME=$(RESTART_FLOW) FLOW_VARIANT=restart

.PHONY: restart-eco restart-final restart-equivalence restart-spare-need

restart-eco: $(RESTART_RESULTS)/6_1_fill.odb
restart-final: $(RESTART_GDS)
restart-equivalence: $(RESTART_LAYOUT)/equivalence/passed

# The restart's new logic on the spare kinds alone (eco/restart_spare_logic.sv), a module for each
# region that takes its gates
SPARE_LOGIC_DIR := $(RESTART_BUILD)/spare_logic
SPARE_LOGIC_MODULES := register_file=restart_request_logic calendar=restart_calendar_logic \
  distributor=restart_lane_logic
RESTART_SPARE_LOGIC := $(foreach entry,$(SPARE_LOGIC_MODULES),$(SPARE_LOGIC_DIR)/$(lastword $(subst =, ,$(entry))).v)
RESTART_REQUEST_LOGIC := $(SPARE_LOGIC_DIR)/restart_request_logic.v
ECO_SPARE_LOGIC = $(foreach entry,$(SPARE_LOGIC_MODULES),$(firstword $(subst =, ,$(entry)))=$(SPARE_LOGIC_DIR)/$(lastword $(subst =, ,$(entry))).v)
SPARE_FILES := $(OBERALP_ROOT)/flow/spare_plan.tcl $(OBERALP_ROOT)/flow/spare_kinds.txt \
  $(OBERALP_ROOT)/flow/outline/$(OUTLINE).mk

$(RESTART_STAMPS)/spare_logic: FORCE
	$(call stamp,$@,$(OBERALP_ROOT)/rtl/oberalp_pkg.sv $(OBERALP_ROOT)/eco/restart_spare_logic.sv \
	  $(OBERALP_ROOT)/flow/spare_kinds.txt $(SPARE_SYNTHESIS_SCRIPTS),$(TOOL_VERSIONS) $(SPARE_LOGIC_MODULES))

$(SPARE_LOGIC_DIR)/passed: $(RESTART_STAMPS)/spare_logic
	rm -rf $(SPARE_LOGIC_DIR)
	mkdir -p $(SPARE_LOGIC_DIR)
	printf '%s\n' $(OBERALP_ROOT)/rtl/oberalp_pkg.sv $(OBERALP_ROOT)/eco/restart_spare_logic.sv > $(SPARE_LOGIC_DIR)/sources.txt
	@for entry in $(SPARE_LOGIC_MODULES); do module=$${entry#*=}; mkdir -p $(SPARE_LOGIC_DIR)/$$module; \
	  $(call SYNTHESIZE_SPARES,$$module,$(SPARE_LOGIC_DIR)/sources.txt,$(OBERALP_ROOT)/flow/spare_kinds.txt,$(SPARE_LOGIC_DIR)/$$module) || exit 1; \
	  cp $(SPARE_LOGIC_DIR)/$$module/$$module.v $(SPARE_LOGIC_DIR)/$$module.v; \
	  echo "$$module: $$(grep '^cells' $(SPARE_LOGIC_DIR)/$$module/results.txt)"; done
	python3 $(OBERALP_ROOT)/scripts/check_decode.py $(RESTART_REQUEST_LOGIC) | tail -1
	touch $@

$(RESTART_SPARE_LOGIC): $(SPARE_LOGIC_DIR)/passed

# The decode check must fail on each planted fault (tests/cases/decode_faults.py)
DECODE_FAULT_CASES := xor unqualified reconverge
.PHONY: test-check-decode
test-check-decode: $(SPARE_LOGIC_DIR)/passed
	mkdir -p $(RESTART_BUILD)/decode_faults
	@for case in $(DECODE_FAULT_CASES); do \
	  python3 $(OBERALP_ROOT)/tests/cases/decode_faults.py $$case $(RESTART_REQUEST_LOGIC) $(RESTART_BUILD)/decode_faults/$$case.v || exit 1; \
	  if python3 $(OBERALP_ROOT)/scripts/check_decode.py $(RESTART_BUILD)/decode_faults/$$case.v > $(RESTART_BUILD)/decode_faults/$$case.log 2>&1; then \
	    echo "check_decode passed the fault $$case"; exit 1; fi; \
	  expected=$$(grep "^$$case " $(OBERALP_ROOT)/tests/cases/decode_faults.expected | cut -d' ' -f2-); \
	  test -n "$$expected" || { echo "no expected message for $$case"; exit 1; }; \
	  grep -Eq "$$expected" $(RESTART_BUILD)/decode_faults/$$case.log || { echo "$$case not reported: $$expected"; exit 1; }; \
	  echo "check_decode failed on $$case: $$(tail -1 $(RESTART_BUILD)/decode_faults/$$case.log)"; \
	done

# The ECO, from the base's final database and constraints. It runs again when the content of the
# base's database, the script, the spare plan or the new logic changes.
ECO_INPUTS = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(OBERALP_ROOT)/flow/eco.tcl \
  $(SPARE_FILES) $(RESTART_SPARE_LOGIC)
ECO_RUN = ECO_SPARE_LOGIC="$(ECO_SPARE_LOGIC)" \
  $(call FLOW,run RUN_SCRIPT=$(OBERALP_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=eco $(RESTART_FLOW_ARGS))

$(RESTART_LAYOUT)/stamps/eco: $(FINAL_GDS) $(SPARE_LOGIC_DIR)/passed FORCE
	$(call stamp,$@,$(ECO_INPUTS),$(TOOL_VERSIONS))

$(RESTART_RESULTS)/6_1_fill.odb: $(RESTART_LAYOUT)/stamps/eco
	rm -rf $(RESTART_FLOW) $(RESTART_FINAL)
	mkdir -p $(RESTART_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(RESTART_RESULTS)/6_0_base.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(RESTART_RESULTS)/6_0_base.sdc
	$(ECO_RUN) > $(RESTART_LAYOUT)/eco.log 2>&1 || { grep '^eco:' $(RESTART_LAYOUT)/eco.log | tail -n 20; tail -n 20 $(RESTART_LAYOUT)/eco.log; exit 1; }
	grep '^eco:' $(RESTART_LAYOUT)/eco.log | grep -v 'leaf pins\|is spare\|free spares'
	test -f $@

# What the change needs as a metal-only change, by kind and region, with no spare taken
restart-spare-need: $(FINAL_GDS) $(SPARE_LOGIC_DIR)/passed
	rm -rf $(RESTART_LAYOUT)/need
	mkdir -p $(RESTART_LAYOUT)/need/results/asap7/oberalp_tx/restart
	cp $(FLOW_RESULTS)/6_final.odb $(RESTART_LAYOUT)/need/results/asap7/oberalp_tx/restart/6_0_base.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(RESTART_LAYOUT)/need/results/asap7/oberalp_tx/restart/6_0_base.sdc
	ECO_COUNT_ONLY=1 ECO_SPARE_LOGIC="$(ECO_SPARE_LOGIC)" $(call FLOW,run RUN_SCRIPT=$(OBERALP_ROOT)/flow/eco.tcl \
	  RUN_LOG_NAME_STEM=need WORK_HOME=$(RESTART_LAYOUT)/need FLOW_VARIANT=restart) > $(RESTART_LAYOUT)/need.log 2>&1 \
	  || { tail -n 20 $(RESTART_LAYOUT)/need.log; exit 1; }
	grep '^eco: need' $(RESTART_LAYOUT)/need.log

# Final report, extraction and the merged GDS, with the base flow's own steps
$(RESTART_GDS): $(RESTART_RESULTS)/6_1_fill.odb
	cp $(RESTART_RESULTS)/6_0_base.sdc $(RESTART_RESULTS)/6_1_fill.sdc
	cp $(RESTART_RESULTS)/6_0_base.sdc $(RESTART_RESULTS)/6_final.sdc
	$(call FLOW,do-6_report do-gds $(RESTART_FLOW_ARGS))
	mkdir -p $(RESTART_FINAL)
	cp $(RESTART_RESULTS)/6_final.def $(RESTART_FINAL)/oberalp_tx.def
	cp $(RESTART_RESULTS)/6_final.v $(RESTART_FINAL)/oberalp_tx.v
	cp $(RESTART_RESULTS)/6_final.spef $(RESTART_FINAL)/oberalp_tx.spef
	python3 $(OBERALP_ROOT)/scripts/gds_dates.py $(RESTART_RESULTS)/6_final.gds $@

# Equivalence of the ECO's netlist with the patched RTL, through its synthesized netlist. The proof's
# copy of the ECO netlist gives the restart register's spare flops the register's names
# (restart_registers.txt, written by the ECO).
$(RESTART_LAYOUT)/equivalence/passed: $(RESTART_GDS) $(RESTART_NETLIST)
	rm -f $@
	$(call EQUIVALENCE,$(RESTART_SYNTH)/sources.txt,$(RESTART_NETLIST),$(RESTART_SYNTH)/stages,$(RESTART_FINAL)/oberalp_tx.v,$(RESTART_LAYOUT)/equivalence/run,$(RESTART_RESULTS)/restart_registers.txt)
	touch $@

# The equivalence step must refuse the ECO netlist with two restart flops' data inputs swapped
# (tests/cases/restart_swap.py). A difference needs a whole register access from reset, so the proof
# may end undecided at its budget rather than with the difference; the step refuses the netlist
# either way, and the target prints which. It takes about 20 minutes.
.PHONY: test-restart-equivalence
test-restart-equivalence: $(RESTART_LAYOUT)/equivalence/passed
	mkdir -p $(RESTART_LAYOUT)/equivalence_fault
	python3 $(OBERALP_ROOT)/tests/cases/restart_swap.py $(RESTART_RESULTS)/restart_registers.txt \
	  $(RESTART_FINAL)/oberalp_tx.v $(RESTART_LAYOUT)/equivalence_fault/oberalp_tx.v
	status=0; $(call EQUIVALENCE,$(RESTART_SYNTH)/sources.txt,$(RESTART_NETLIST),$(RESTART_SYNTH)/stages,$(RESTART_LAYOUT)/equivalence_fault/oberalp_tx.v,$(RESTART_LAYOUT)/equivalence_fault/run,$(RESTART_RESULTS)/restart_registers.txt) \
	  > $(RESTART_LAYOUT)/equivalence_fault/log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "the equivalence step passed the swapped restart flops"; exit 1; fi; \
	grep -o '$(PROOF_ANY_VERDICT)' $(RESTART_LAYOUT)/equivalence_fault/log | tail -1; \
	echo "the equivalence step refused the swapped restart flops (exit $$status)"

# The project's own checks of the restart revision's layout and netlist, as the base's
.PHONY: restart-check-layout restart-scan-check restart-reset-check

# The ECO layout is the base's with the patch, so its added cells count against the base's synthesis.
restart-check-layout: $(RESTART_GDS)
	LAYOUT_STAGE=6_final SYNTH_RESULTS=$(SYNTH_BUILD)/results.txt \
	  $(call FLOW,run RUN_SCRIPT=$(OBERALP_ROOT)/scripts/check_layout.tcl RUN_LOG_NAME_STEM=check_layout $(RESTART_FLOW_ARGS))

restart-scan-check restart-reset-check: restart-%: $(RESTART_GDS)
	$(MAKE) --no-print-directory $* CHECK_NETLIST=$(RESTART_FINAL)/oberalp_tx.v NETCHECK_BUILD=$(RESTART_LAYOUT)/netcheck
