# TOP-LEVEL TESTBENCH IN VERILATOR
BENCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BENCH_BUILD ?= $(BENCH_ROOT)/build/bench
BENCH_DESIGN := $(BENCH_ROOT)/designs/iqc_top.json
BENCH_VERILATOR ?= verilator
BENCH_CELLS ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# design description: RTL, bench files, runs and the core clock period
bench_field = $(shell python3 -c 'import json, sys; print(eval(sys.argv[2], {"d": json.load(open(sys.argv[1]))}))' $(BENCH_DESIGN) '$(1)')
BENCH_RTL := $(call bench_field," ".join(d["files"]))
BENCH_TB := $(call bench_field," ".join(d["bench"]["files"]))
BENCH_PERIOD := $(call bench_field,d["clocks"][0]["period_ns"])
BENCH_MODELS := $(sort $(wildcard $(BENCH_ROOT)/tb/models/*.sv))
BENCH_BIN := $(BENCH_BUILD)/Viqc_tb

# The probe build also checks nets inside the top that the specification names. The sign-off
# command builds the bench without it, so these runs are listed here and not in the design.
BENCH_PROBE_BUILD := $(BENCH_BUILD)-probes
BENCH_PROBE_BIN := $(BENCH_PROBE_BUILD)/Viqc_tb
BENCH_PROBE_RUNS := +test=peaks +probes|+test=access +probes

.PHONY: bench bench-build bench-probes

bench-build: $(BENCH_BIN)

# $(call bench_verilate,BUILD,OPTIONS)
define bench_verilate
	mkdir -p $(1)
	cd $(BENCH_ROOT) && $(BENCH_VERILATOR) --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module iqc_tb -Mdir $(1) -o Viqc_tb $(2) \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) -v $(BENCH_CELLS) > $(1)/build.log 2>&1 \
	  || (tail -30 $(1)/build.log; false)
endef

$(BENCH_BIN): $(addprefix $(BENCH_ROOT)/,$(BENCH_RTL) $(BENCH_TB)) $(BENCH_MODELS) $(BENCH_DESIGN)
	$(call bench_verilate,$(BENCH_BUILD),)

$(BENCH_PROBE_BIN): $(addprefix $(BENCH_ROOT)/,$(BENCH_RTL) $(BENCH_TB)) $(BENCH_MODELS) $(BENCH_DESIGN)
	$(call bench_verilate,$(BENCH_PROBE_BUILD),-DIQC_TB_PROBES)

# Each run prints its last line and time. A run passes only with BENCH PASS last, exit status 0,
# and no BENCH FAIL, %Error or failed assertion anywhere in its log.
# $(call bench_runs,BINARY,BUILD,RUNS) with the runs one a line
define bench_runs
	@mkdir -p $(2)
	@cd $(BENCH_ROOT) && $(3) | { failed=0; total=0; \
	  while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' =' ',-'); \
	    log=$(2)/$$name.log; \
	    start=$$(date +%s%N); \
	    $(1) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	    elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + elapsed)); \
	    last=$$(grep -v '^- \|^%\|^\[\|^Aborting' $$log | tail -1); \
	    printf '%-28s %6d ms  %s\n' "$$args" $$elapsed "$$last"; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	  echo "bench: $$failed failed, $$total ms in all"; \
	  [ $$failed -eq 0 ]; }
endef

BENCH_LIST := python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(BENCH_DESIGN)
BENCH_PROBE_LIST := echo '$(BENCH_PROBE_RUNS)' | tr '|' '\n'

bench: $(BENCH_BIN)
	$(call bench_runs,$(BENCH_BIN),$(BENCH_BUILD),$(BENCH_LIST))

bench-probes: $(BENCH_PROBE_BIN)
	$(call bench_runs,$(BENCH_PROBE_BIN),$(BENCH_PROBE_BUILD),$(BENCH_PROBE_LIST))
