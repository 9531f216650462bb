# Restart revision: the ECO on the routed base, its final views, and its equivalence with the
# patched RTL. Included after eco/restart.mk, whose build folder and synthesis it uses. The base's
# final database is the start, and its build is left as it is.

RESTART_FLOW    := $(RESTART_BUILD)/flow
RESTART_RESULTS := $(RESTART_FLOW)/results/asap7/oberalp_tx/restart
RESTART_FINAL   := $(RESTART_BUILD)/final
RESTART_GDS     := $(RESTART_FINAL)/oberalp_tx.gds
RESTART_FLOW_ARGS = WORK_HOME=$(RESTART_FLOW) FLOW_VARIANT=restart

.PHONY: restart-eco restart-final restart-equivalence

restart-eco: $(RESTART_RESULTS)/6_1_fill.odb
restart-final: $(RESTART_GDS)
restart-equivalence: $(RESTART_BUILD)/equivalence/passed

# The ECO, from the base's final database and constraints
$(RESTART_RESULTS)/6_1_fill.odb: $(FINAL_GDS) $(OBERALP_ROOT)/flow/eco.tcl
	rm -rf $(RESTART_FLOW)
	mkdir -p $(RESTART_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(RESTART_RESULTS)/6_0_base.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(RESTART_RESULTS)/6_0_base.sdc
	$(call FLOW,run RUN_SCRIPT=$(OBERALP_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=eco $(RESTART_FLOW_ARGS)) \
	  > $(RESTART_BUILD)/eco.log 2>&1 || { tail -n 30 $(RESTART_BUILD)/eco.log; exit 1; }
	grep '^eco:' $(RESTART_BUILD)/eco.log | grep -v 'leaf pins\|is spare'
	test -f $@

# Final report, extraction and the merged GDS, with the base flow's own steps
$(RESTART_GDS): $(RESTART_RESULTS)/6_1_fill.odb
	cp $(RESTART_RESULTS)/6_0_base.sdc $(RESTART_RESULTS)/6_1_fill.sdc
	cp $(RESTART_RESULTS)/6_0_base.sdc $(RESTART_RESULTS)/6_final.sdc
	$(call FLOW,do-6_report do-gds $(RESTART_FLOW_ARGS))
	mkdir -p $(RESTART_FINAL)
	cp $(RESTART_RESULTS)/6_final.def $(RESTART_FINAL)/oberalp_tx.def
	cp $(RESTART_RESULTS)/6_final.v $(RESTART_FINAL)/oberalp_tx.v
	cp $(RESTART_RESULTS)/6_final.spef $(RESTART_FINAL)/oberalp_tx.spef
	cp $(RESTART_RESULTS)/6_final.gds $@

# Equivalence of the ECO's netlist with the patched RTL, through its synthesized netlist
$(RESTART_BUILD)/equivalence/passed: $(RESTART_GDS) $(RESTART_NETLIST)
	rm -f $@
	$(call EQUIVALENCE,$(RESTART_SYNTH)/sources.txt,$(RESTART_NETLIST),$(RESTART_SYNTH)/stages,$(RESTART_FINAL)/oberalp_tx.v,$(RESTART_BUILD)/equivalence/run)
	touch $@

# The project's own checks of the restart revision's layout and netlist, as the base's
.PHONY: restart-check-layout restart-scan-check restart-reset-check

# The ECO layout is the base's with the patch, so its added cells count against the base's synthesis.
restart-check-layout: $(RESTART_GDS)
	LAYOUT_STAGE=6_final SYNTH_RESULTS=$(FLOW_BUILD)/synth/results.txt \
	  $(call FLOW,run RUN_SCRIPT=$(OBERALP_ROOT)/scripts/check_layout.tcl RUN_LOG_NAME_STEM=check_layout $(RESTART_FLOW_ARGS))

restart-scan-check restart-reset-check: restart-%: $(RESTART_GDS)
	$(MAKE) --no-print-directory $* CHECK_NETLIST=$(RESTART_FINAL)/oberalp_tx.v NETCHECK_BUILD=$(RESTART_BUILD)/netcheck
