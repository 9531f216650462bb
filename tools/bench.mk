# Testbench runs of oberalp_tx: every run in Verilator (bench) and in Poppy (bench-poppy)

BENCH_BUILD := build/bench
BENCH_RUNS := workload latency core_reset reg_reset credits errors markers stagger resume registers distances same_cycle
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_MODELS := $(wildcard models/*.sv)
BENCH_TB := tb/oberalp_ref_pkg.sv tb/schedule_checks.sv tb/oberalp_tx_tb.sv
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
BENCH_PERIOD := 0.8888

# The testbench's one large C++ file took some 25 minutes to compile at -O1 for the restart revision,
# and 147 s at -O0, where its sixteen runs take about 3 minutes of CPU. The runs go BENCH_JOBS at a
# time; each run's verdict is read from its own log, whatever its exit status.
BENCH_JOBS ?= 4

# A run passes when its last line before the simulator's own report is BENCH PASS
BENCH_VERDICT = grep -v -e '^- ' -e '^FIGURE ' $(1) | grep -v '^ *$$' | tail -n 1 | grep -qx 'BENCH PASS'

$(BENCH_BUILD)/verilator/bench: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
	mkdir -p $(BENCH_BUILD)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j 4 \
	  --top-module oberalp_tx_tb -Mdir $(BENCH_BUILD)/verilator -o bench \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) $(BENCH_CELLS) \
	  > $(BENCH_BUILD)/verilator/build.log 2>&1 \
	  || (tail -n 20 $(BENCH_BUILD)/verilator/build.log; exit 1)

.PHONY: bench bench-poppy

bench: $(BENCH_BUILD)/verilator/bench
	@for run in $(BENCH_RUNS); do rm -f $(BENCH_BUILD)/verilator/$$run.log; done
	@printf '%s\n' $(BENCH_RUNS) | xargs -P $(BENCH_JOBS) -I RUN sh -c '$(BENCH_BUILD)/verilator/bench \
	  +verilator+seed+1 +test=RUN +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/verilator/RUN.log 2>&1' || true
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/verilator/$$run.log; \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  if $(call BENCH_VERDICT,$$log); then echo "$$run: pass ($$seconds s)"; \
	  else echo "$$run: FAIL, see $$log"; status=1; fi; \
	  grep '^FIGURE ' $$log || true; \
	done; \
	exit $$status

bench-poppy:
	@mkdir -p $(BENCH_BUILD)/poppy
	@printf '%s\n' $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) $(BENCH_CELLS) > $(BENCH_BUILD)/poppy/files.f
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/poppy/$$run.log; \
	  poppy sim -f $(BENCH_BUILD)/poppy/files.f --top oberalp_tx_tb --timescale 1ns/1ps --seed 1 --threads 4 \
	    --cache $(BENCH_BUILD)/poppy/cache +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if [ $$? -eq 0 ] && $(call BENCH_VERDICT,$$log); then echo "$$run: pass"; \
	  else echo "$$run: FAIL, see $$log"; status=1; fi; \
	  grep '^FIGURE ' $$log || true; \
	done; \
	exit $$status
