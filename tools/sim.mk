# TOP-LEVEL TESTBENCH IN POPPY
SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_BENCH_DIR ?= $(SIM_ROOT)/build/bench-four-state
SIM_BENCH_TOOL ?= poppy sim
SIM_BENCH_SEED ?= 1
SIM_BENCH_THREADS ?= 4
SIM_BENCH_CELLS ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_BENCH_DESIGN := designs/iqc_top.json

.PHONY: bench-four-state

# Each run prints its last line. A run passes with exit status 0 and BENCH PASS last.
bench-four-state:
	@mkdir -p $(SIM_BENCH_DIR)
	@cd $(SIM_ROOT) && python3 checks/file_list.py $(SIM_BENCH_DESIGN) $(sort $(wildcard tb/models/*.sv)) \
	  $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(SIM_BENCH_DESIGN)) \
	  --library $(SIM_BENCH_CELLS) > $(SIM_BENCH_DIR)/files.f
	@cd $(SIM_ROOT) && period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(SIM_BENCH_DESIGN)); \
	  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(SIM_BENCH_DESIGN) \
	  | { failed=0; \
	  while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' =' ',-'); \
	    log=$(SIM_BENCH_DIR)/$$name.log; \
	    $(SIM_BENCH_TOOL) -f $(SIM_BENCH_DIR)/files.f --top iqc_tb --timescale 1ns/1ps --seed $(SIM_BENCH_SEED) \
	      --threads $(SIM_BENCH_THREADS) --cache $(SIM_BENCH_DIR)/cache $$args +period_ns=$$period > $$log 2>&1; \
	    status=$$?; \
	    last=$$(grep '^BENCH \|^FIGURE \|^ERROR \|^NOTE ' $$log | tail -1); \
	    printf '%-28s %s\n' "$$args" "$$last"; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	  echo "bench-four-state: $$failed failed"; \
	  [ $$failed -eq 0 ]; }
