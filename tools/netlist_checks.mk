# Checks of the final netlist that sign-off does not make: a scan shift through every chain and a
# reset from an unknown state, both in Poppy on the kit's cell models

NETCHECK_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
NETCHECK_ROOT := $(abspath $(dir $(NETCHECK_MAKEFILE))..)

CHECK_NETLIST ?= build/flow/final/oberalp_tx.v
NETCHECK_BUILD ?= build/netcheck
POPPY ?= poppy
PYTHON ?= python3

NETCHECK_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
  AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
NETCHECK_MODELS := $(NETCHECK_CELLS) $(wildcard $(NETCHECK_ROOT)/models/fakeregfile_*.sv)
NETCHECK_TRACE := $(PYTHON) $(NETCHECK_ROOT)/scripts/scan_chains.py
NETCHECK_SCAN := $(NETCHECK_BUILD)/scan
NETCHECK_RESET := $(NETCHECK_BUILD)/reset
NETCHECK_FAULTS := $(NETCHECK_BUILD)/faults

# Four states from X, no timing: $(call NETCHECK_SIM,DIR,TOP,TESTBENCH)
# The shim in DIR maps the L and SL cells onto the R models, the only ones the kit has.
NETCHECK_SIM = printf '%s\n' $(NETCHECK_MODELS) $(1)/cells.v $(abspath $(CHECK_NETLIST)) \
    $(NETCHECK_ROOT)/$(3) > $(1)/files.f \
  && $(POPPY) sim -f $(1)/files.f +incdir+$(1) --top $(2) -nospecify --seed 1 --threads 4

# The last verdict line of a run must be PASS: $(call NETCHECK_VERDICT,LOG,WORD)
NETCHECK_VERDICT = grep -E '^(ERROR: .*)?$(2) (PASS|FAIL)' $(1) | tail -n 1 | grep -qx '$(2) PASS'

# Run times, from a start kept in $1
NETCHECK_NOW = date +%s.%N
NETCHECK_SINCE = awk -v start=$$1 -v end=$$($(NETCHECK_NOW)) 'BEGIN { printf "%.1f", end - start }'

# Simulation and its verdict: $(call NETCHECK_RUN,DIR,TOP,TESTBENCH,WORD)
define NETCHECK_RUN
	@set -- $$($(NETCHECK_NOW)); \
	$(call NETCHECK_SIM,$(1),$(2),$(3)) > $(1)/sim.log 2>&1; \
	status=$$?; grep -v 'warning:' $(1)/sim.log | tail -n 30; \
	echo "simulation (compile and run) took $$($(NETCHECK_SINCE)) s, log in $(1)/sim.log"; \
	if [ $$status -ne 0 ]; then echo "$(4) FAIL: the simulator exited with $$status"; exit 1; fi; \
	if ! $(call NETCHECK_VERDICT,$(1)/sim.log,$(4)); then echo "$(4) FAIL: no $(4) PASS from the run"; exit 1; fi
endef

.PHONY: scan-check reset-check test-scan-check test-reset-check

scan-check:
	@mkdir -p $(NETCHECK_SCAN)
	@test -s $(CHECK_NETLIST) || { echo "SCAN FAIL: no netlist at $(CHECK_NETLIST)"; exit 1; }
	@set -- $$($(NETCHECK_NOW)); \
	$(NETCHECK_TRACE) $(CHECK_NETLIST) --models $(NETCHECK_MODELS) --shim $(NETCHECK_SCAN)/cells.v \
	  --report $(NETCHECK_SCAN)/chains.txt --header $(NETCHECK_SCAN)/scan_chains.svh \
	  > $(NETCHECK_SCAN)/chains.log 2>&1; \
	status=$$?; cat $(NETCHECK_SCAN)/chains.log; \
	if [ $$status -ne 0 ]; then echo "SCAN FAIL: the chains could not be traced"; exit 1; fi; \
	echo "chains traced in $$($(NETCHECK_SINCE)) s"; \
	cat $(NETCHECK_SCAN)/chains.txt
	$(call NETCHECK_RUN,$(NETCHECK_SCAN),scan_tb,tests/scan/scan_tb.sv,SCAN)

reset-check:
	@mkdir -p $(NETCHECK_RESET)
	@test -s $(CHECK_NETLIST) || { echo "RESET FAIL: no netlist at $(CHECK_NETLIST)"; exit 1; }
	@$(NETCHECK_TRACE) $(CHECK_NETLIST) --models $(NETCHECK_MODELS) --shim $(NETCHECK_RESET)/cells.v \
	  > $(NETCHECK_RESET)/cells.log 2>&1 \
	  || { cat $(NETCHECK_RESET)/cells.log; echo "RESET FAIL: the netlist could not be read"; exit 1; }
	$(call NETCHECK_RUN,$(NETCHECK_RESET),reset_tb,tests/scan/reset_tb.sv,RESET)

# Planted faults
# Each case is a copy of the netlist with faults that the check must report. A line of the
# .expected file holds the case's name, a space and a pattern that the check's output must match.
SCAN_FAULT_CASES := links enable
RESET_FAULT_CASES := registers

# $(call NETCHECK_FAULT_TEST,CHECK,FAULTS,CASES)
define NETCHECK_FAULT_TEST
	@mkdir -p $(NETCHECK_FAULTS)
	@test -s $(CHECK_NETLIST) || { echo "no netlist at $(CHECK_NETLIST)"; exit 1; }
	@expected=$(NETCHECK_ROOT)/tests/cases/$(2).expected; \
	for case in $(3); do \
	  faulty=$(abspath $(NETCHECK_FAULTS))/$(2)_$$case; log=$$faulty.log; \
	  $(PYTHON) $(NETCHECK_ROOT)/tests/cases/$(2).py $$case $(CHECK_NETLIST) $$faulty.v \
	    --models $(NETCHECK_MODELS) || exit 1; \
	  if $(MAKE) --no-print-directory -f $(NETCHECK_MAKEFILE) $(1) CHECK_NETLIST=$$faulty.v \
	    NETCHECK_BUILD=$$faulty > $$log 2>&1; then \
	    echo "$(1) passed the netlist with planted faults $$case, see $$log"; exit 1; fi; \
	  grep -q "^$$case " $$expected || { echo "$$expected has no line for case $$case"; exit 1; }; \
	  sed -n "s/^$$case //p" $$expected | while read -r line; do \
	    grep -Eq -e "$$line" $$log || { echo "not reported in case $$case: $$line, see $$log"; exit 1; }; \
	  done || exit 1; \
	  echo "$(1) failed on case $$case as expected:"; \
	  grep -E 'FAIL|unknown|mismatch' $$log | head -n 12 | sed 's/^/  /'; \
	done
	@echo "$(1) failed on every planted fault"
endef

test-scan-check:
	$(call NETCHECK_FAULT_TEST,scan-check,scan_faults,$(SCAN_FAULT_CASES))

test-reset-check:
	$(call NETCHECK_FAULT_TEST,reset-check,reset_faults,$(RESET_FAULT_CASES))
