# Command lines of the team's tools: gatesyn (synthesis), laypnr (place and route, as the flow's
# OpenROAD), eqcheck (equivalence). The rest of the build names only these variables.

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
EQCHECK ?= eqcheck
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

TOOL_VERSIONS := $(shell $(GATESYN) --version 2>/dev/null; $(LAYPNR) -version 2>/dev/null | tail -1; $(EQCHECK) --version 2>/dev/null)

# Scripts of this folder that a stage's result depends on
SYNTHESIS_SCRIPTS   := $(TOOLS_DIR)/synth.tcl
EQUIVALENCE_SCRIPTS := $(TOOLS_DIR)/eqcheck.sh

# Synthesis: $(call SYNTHESIZE,TOP,SOURCE_LIST,SDC,OUT_DIR[,units][,BORDERS]), with the units of
# SYNTH_KEEP_UNITS built apart and, given BORDERS, the border times of an earlier run
SYNTHESIZE = SYNTH_KEEP_UNITS="$(SYNTH_KEEP_UNITS)" SYNTH_BORDERS="$(6)" \
  $(GATESYN) $(TOOLS_DIR)/synth.tcl $(1) $(2) $(3) $(4) $(5) > $(4)/synth.log 2>&1 \
  || { tail -20 $(4)/synth.log; false; }

# Synthesis onto the spare kinds alone, for a metal-only change:
# $(call SYNTHESIZE_SPARES,TOP,SOURCE_LIST,KINDS,OUT_DIR)
SPARE_SYNTHESIS_SCRIPTS := $(TOOLS_DIR)/synth_spares.tcl
SYNTHESIZE_SPARES = $(GATESYN) $(TOOLS_DIR)/synth_spares.tcl $(1) $(2) $(3) $(4) > $(4)/synth.log 2>&1 \
  || { tail -20 $(4)/synth.log; false; }

# The layout flow: $(call FLOW,TARGETS)
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(FLOW_CORES) $(1)
FLOW_CORES ?= 8

# Clock tree builder: gated branches balanced with the free ones, and skew held to 30 ps, under the
# sign-off's bound on the port registers' spread. Without -max_skew the builder spends skew on timing.
export CTS_ARGS := -sink_clustering_enable -balance_levels -repair_clock_nets -max_skew 30

# Repair on the extracted routes, the router's own step after detailed routing
export POST_DETAIL_ROUTE_TCL := $(TOOLS_DIR)/routed_repair.tcl

# Equivalence of the last netlist of the flow with the RTL, through the synthesized netlist:
# $(call EQUIVALENCE,SOURCE_LIST,SYNTH_NETLIST,STAGES,LAYOUT_NETLIST,DIR[,NAMES])
EQUIVALENCE = $(TOOLS_DIR)/eqcheck.sh "$(GATESYN)" "$(EQCHECK)" $(1) $(2) $(3) $(4) $(5) $(6)

# The restart register against the access-cycle form of the request, proved from reset:
# $(call RESTART_DECODE_PROOF,SOURCE_DIR,FORM_PATCH,DIR[,CANDIDATE_PATCH])
RESTART_DECODE_PROOF = $(TOOLS_DIR)/restart_decode_proof.sh "$(GATESYN)" "$(EQCHECK)" $(1) $(2) $(3) $(4)
# The checker's lines of a proof, as the build greps them
PROOF_VERDICT = Verdict: EQUIVALENT
PROOF_DIFFERENCE = Verdict: NOT-EQUIVALENT
PROOF_ANY_VERDICT = Verdict: [A-Z-]* (exit [0-9])
PROOF_FOUND_AT = Found difference for PO:

# The equivalence step under the checker's own name
.PHONY: eqcheck
eqcheck: equivalence
