# Restart revision: the frozen design with the patches of eco/, built in a folder of its own.
# Included by the Makefile after flow/flow.mk, whose stamp macro and synthesis settings it uses.

RESTART_BUILD ?= $(CURDIR)/build/restart
RESTART_SRC := $(RESTART_BUILD)/src
RESTART_SYNTH := $(RESTART_BUILD)/synth
RESTART_STAMPS := $(RESTART_BUILD)/stamps
RESTART_NETLIST := $(RESTART_SYNTH)/oberalp_tx.v

# Testbench runs that the patch adds
RESTART_RUNS := restart restart_requests restart_grants restart_reset_route

RESTART_RTL_PATCH := $(OBERALP_ROOT)/eco/restart-rtl.patch
RESTART_BENCH_PATCH := $(wildcard $(OBERALP_ROOT)/eco/restart-bench.patch)
RESTART_INPUTS = $(OBERALP_ROOT)/design.json \
  $(wildcard $(OBERALP_ROOT)/rtl/*.sv $(OBERALP_ROOT)/models/*.sv $(OBERALP_ROOT)/tb/*.sv) \
  $(RESTART_RTL_PATCH) $(RESTART_BENCH_PATCH) $(OBERALP_ROOT)/eco/restart.mk

.PHONY: restart-src restart-synth restart-trace-compare restart-bench restart-unit

restart-src: $(RESTART_SRC)/design.json
restart-synth: $(RESTART_NETLIST)

# The copy's design.json names every file from the project root, as sign-off reads it: the copied
# ones (rtl/, models/, tb/) inside the copy, the rest where they stand. Sign-off takes at most twelve
# runs and the base has twelve, so the copy chains the restart runs into one and the two reset runs
# into another (the patched testbench runs tests named with commas one after another, each from reset).
define RESTART_DESIGN
import json, os, sys
root, copy = sys.argv[1:3]
if copy.startswith(root + "/"):
    copy = os.path.relpath(copy, root)
def move(item):
    if isinstance(item, dict):
        return {key: move(value) for key, value in item.items()}
    if isinstance(item, list):
        return [move(value) for value in item]
    if isinstance(item, str) and item.split("/")[0] in ("rtl", "models", "tb"):
        return os.path.join(copy, item)
    return item
design = move(json.load(open(os.path.join(root, "design.json"))))
runs = design["bench"]["plusargs"]
runs[runs.index("+test=core_reset")] = "+test=core_reset,reg_reset"
runs.remove("+test=reg_reset")
runs.append("+test=" + ",".join(sys.argv[3].split()))
with open(sys.argv[2] + "/design.json", "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
endef
export RESTART_DESIGN

# Patched copy
$(RESTART_STAMPS)/src: FORCE
	$(call stamp,$@,$(RESTART_INPUTS),$(RESTART_SRC))

$(RESTART_SRC)/design.json: $(RESTART_STAMPS)/src
	rm -rf $(RESTART_SRC)
	mkdir -p $(RESTART_SRC)/rtl $(RESTART_SRC)/models $(RESTART_SRC)/tb
	cp $(OBERALP_ROOT)/rtl/*.sv $(RESTART_SRC)/rtl/
	cp $(OBERALP_ROOT)/models/*.sv $(RESTART_SRC)/models/
	cp $(OBERALP_ROOT)/tb/*.sv $(RESTART_SRC)/tb/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(RESTART_SRC) < $(RESTART_RTL_PATCH)
	$(if $(RESTART_BENCH_PATCH),patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(RESTART_SRC) < $(RESTART_BENCH_PATCH))
	python3 -c "$$RESTART_DESIGN" $(OBERALP_ROOT) $(RESTART_SRC) "$(RESTART_RUNS)"

# Synthesis of the patched RTL, with the base's script and constraints and the base's border times for
# the units built apart (SYNTH_BORDERS). The copy is named by a glob,
# so that the stamp reads the files as patched.
$(RESTART_STAMPS)/synth: $(RESTART_SRC)/design.json $(SYNTH_NETLIST) FORCE
	$(call stamp,$@,$(RESTART_SRC)/rtl/*.sv $(FLOW_SDC) $(SYNTHESIS_SCRIPTS) $(SYNTH_BORDERS),$(TOOL_VERSIONS) $(SYNTH_KEEP_UNITS))

$(RESTART_NETLIST): $(RESTART_STAMPS)/synth
	rm -rf $(RESTART_SYNTH)
	mkdir -p $(RESTART_SYNTH)
	{ ls $(RESTART_SRC)/rtl/*_pkg.sv; ls $(RESTART_SRC)/rtl/*.sv | grep -v '_pkg\.sv$$'; } > $(RESTART_SYNTH)/sources.txt
	$(call SYNTHESIZE,oberalp_tx,$(RESTART_SYNTH)/sources.txt,$(FLOW_SDC),$(RESTART_SYNTH),,$(SYNTH_BORDERS))
	grep -E '^(cells|registers|area|worst slack)' $(RESTART_SYNTH)/results.txt

# The calendar's unit bench on the patched calendar, with no restart: the bounds after a change of
# port_enable that the restart's review rows rest on
restart-unit: $(RESTART_SRC)/design.json
	RESTART_SRC=$(RESTART_SRC) $(OBERALP_ROOT)/tests/unit/run_calendar.sh restart 1 5

# The restart register, decided one cycle early, against the access-cycle form of the request
# (tests/cases/restart_access_decode.patch): the register file of the patched copy proved equal to
# that form from reset. With the planted fault of tests/cases/restart_decode_fault.patch the proof
# must find the difference.
.PHONY: restart-decode-proof test-restart-decode-proof
restart-decode-proof: $(RESTART_SRC)/design.json
	$(call RESTART_DECODE_PROOF,$(RESTART_SRC),$(OBERALP_ROOT)/tests/cases/restart_access_decode.patch,$(RESTART_BUILD)/decode_proof) \
	  > $(RESTART_BUILD)/decode_proof.log 2>&1 || { tail -5 $(RESTART_BUILD)/decode_proof.log; exit 1; }
	grep -o '$(PROOF_VERDICT)[^:]*' $(RESTART_BUILD)/decode_proof.log

test-restart-decode-proof: $(RESTART_SRC)/design.json
	status=0; $(call RESTART_DECODE_PROOF,$(RESTART_SRC),$(OBERALP_ROOT)/tests/cases/restart_access_decode.patch,$(RESTART_BUILD)/decode_fault,$(OBERALP_ROOT)/tests/cases/restart_decode_fault.patch) \
	  > $(RESTART_BUILD)/decode_fault.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '$(PROOF_DIFFERENCE)' $(RESTART_BUILD)/decode_fault.log; then \
	  echo "the decode proof did not find the planted fault (exit $$status)"; tail -5 $(RESTART_BUILD)/decode_fault.log; exit 1; fi
	grep -o '$(PROOF_FOUND_AT) restart[^ ]*' $(RESTART_BUILD)/decode_fault.log | head -1

# Lane traces of the sustained workload against the first verified release. No restart is written
# in that run, so the traces must be equal.
restart-trace-compare: $(RESTART_SRC)/design.json
	TRACE_TREE=$(RESTART_SRC) TRACE_BUILD=$(RESTART_BUILD)/trace $(OBERALP_ROOT)/tests/trace/trace_compare.sh

# Every testbench run on the copy, by the base's bench target, with the checkers of tb/schedule_checks.sv
# bound into the design as in make bench. Sign-off's bench files leave them out.
RESTART_FILES = python3 -c 'import functools, json, os, sys; \
  names = functools.reduce(dict.get, sys.argv[3].split("."), json.load(open(sys.argv[1]))); \
  print(" ".join(os.path.join(sys.argv[2], name) for name in names))' $(RESTART_SRC)/design.json $(OBERALP_ROOT)

restart-bench: $(RESTART_SRC)/design.json
	$(MAKE) --no-print-directory -C $(OBERALP_ROOT) bench BENCH_BUILD=$(RESTART_BUILD)/bench \
	  BENCH_RTL="$$($(RESTART_FILES) files)" BENCH_TB="$$($(RESTART_FILES) bench.files) $(RESTART_SRC)/tb/schedule_checks.sv" \
	  BENCH_MODELS="$$(echo $(RESTART_SRC)/models/*.sv)" BENCH_RUNS="$(BENCH_RUNS) $(RESTART_RUNS)"

# Cone by cone, the units that synthesis builds apart must come out with the same cells in both
# revisions (scripts/compare_cones.py). The comparison reads each revision's netlist with the units as
# modules, so that a cone ends at its unit's ports; the table also shows the flat units that changed.
CONE_LIBRARIES = $(RESTART_BUILD)/cones/libraries.txt
CONE_UNIT_NETLISTS = $(SYNTH_BUILD)/oberalp_tx_units.v $(RESTART_SYNTH)/oberalp_tx_units.v
comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: restart-cones test-restart-cones

$(CONE_LIBRARIES): FORCE
	mkdir -p $(dir $@)
	ls $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib* \
	  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib \
	  | grep -v _SRAM_ > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

restart-cones: $(RESTART_NETLIST) $(CONE_LIBRARIES)
	python3 $(OBERALP_ROOT)/scripts/compare_cones.py $(CONE_LIBRARIES) $(CONE_UNIT_NETLISTS) \
	  --units $(subst $(space),$(comma),$(SYNTH_KEEP_UNITS)) --report $(RESTART_BUILD)/cones/differ.txt

# The comparison must fail where one cell of a kept unit changes: a copy of the restart revision's
# netlist with the first XOR2 of the staging buffer turned into an XNOR2.
CONE_FAULT_CASE := $(OBERALP_ROOT)/tests/cases/cone_faults

test-restart-cones: $(RESTART_NETLIST) $(CONE_LIBRARIES)
	awk '/^module staging_buffer\(/ { inside = 1 } /^endmodule/ { inside = 0 } \
	  inside && !done && /XOR2x/ { sub(/XOR2x/, "XNOR2x"); done = 1 } { print }' \
	  $(RESTART_SYNTH)/oberalp_tx_units.v > $(RESTART_BUILD)/cones/faulty_units.v
	if python3 $(OBERALP_ROOT)/scripts/compare_cones.py $(CONE_LIBRARIES) $(SYNTH_BUILD)/oberalp_tx_units.v \
	  $(RESTART_BUILD)/cones/faulty_units.v --units staging_buffer > $(RESTART_BUILD)/cones/faults.log 2>&1; then \
	  echo "compare_cones passed a netlist with a changed cell"; exit 1; fi
	while read -r line; do \
	  grep -Eq "$$line" $(RESTART_BUILD)/cones/faults.log || { echo "not reported: $$line"; exit 1; }; \
	done < $(CONE_FAULT_CASE).expected
	@echo "compare_cones failed on the planted fault"
