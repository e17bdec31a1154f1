UNITS += chain

CHAIN_RUNS ?= short:0 jammer:0 marks:5 offset:0 offset:6
CHAIN_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Runs at the 160 MS/s of the 1.2 GHz grade, case:chain:gaps, where gaps lists
# the cycles from one valid sample to the next, repeated from the case's first
# sample: 7 and 8 in turn, or 8 and 7. The workload runs on every chain, each
# phase on four.
CHAIN_SPACED_RUNS ?= workload:0:7,8 workload:1:8,7 workload:2:7,8 workload:3:8,7 \
  workload:4:7,8 workload:5:8,7 workload:6:7,8 workload:7:8,7 \
  jammer:0:7,8 jammer:6:8,7 offset:6:7,8 offset:0:8,7 marks:5:7,8 edge:0:8,7

# Modules below the partition are found by file name in rtl/ and tb/models/.
chain:
	$(VERILATOR) $(VERILATOR_FLAGS) --timescale 1ns/1ps -Wno-SPECIFYIGN --top-module chain_tb \
	  -Mdir $(BUILD)/chain +libext+.sv -y $(ROOT)/rtl -y $(ROOT)/tb/models -v $(CHAIN_CELLS) \
	  $(ROOT)/rtl/iqc_pkg.sv $(ROOT)/rtl/iqc_chain.sv $(UNIT_DIR)/chain_tb.sv
	set -e; for run in $(CHAIN_RUNS); do \
	  $(BUILD)/chain/Vchain_tb +case=$(ROOT)/tests/cases/$${run%%:*} +chain=$${run##*:}; \
	done
	set -e; for run in $(CHAIN_SPACED_RUNS); do \
	  rest=$${run#*:}; \
	  $(BUILD)/chain/Vchain_tb +case=$(ROOT)/tests/cases/$${run%%:*} +chain=$${rest%%:*} +gaps=$${rest#*:}; \
	done
