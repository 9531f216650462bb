# oberalp_tx: testbench, synthesis, layout through placement, equivalence and sign-off

.DEFAULT_GOAL := help

include flow/flow.mk
include tools/bench.mk
include tools/netlist_checks.mk

.PHONY: help unit trace-compare signoff signoff-early ci picture

help:
	@echo "make bench            every testbench run on the RTL"
	@echo "make unit             the units' own benches"
	@echo "make trace-compare    lane traces of the sustained workload against the first verified release"
	@echo "make synth | floorplan | place | equivalence | check-floorplan"
	@echo "make signoff-early    early sign-off on the placed design"
	@echo "make signoff          the layout to GDS, the whole sign-off run and the project's own checks"
	@echo "make check-layout | scan-check | reset-check   the project's own checks of the final layout"
	@echo "make test-check-layout | test-scan-check | test-reset-check   the same checks on planted faults"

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

# Layout picture for the README, from the routed design, drawn by OpenROAD
.PHONY: picture
picture: $(FINAL_GDS)
	DEF=$(FINAL_DEF) PNG=$(CURDIR)/build/layout_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/picture.tcl > build/picture.log 2>&1
	convert build/layout_full.png -resize 900x doc/images/layout.png
