UNITS += chain

CHAIN_RUNS ?= short:0 jammer:0 marks:5 offset:0 offset:6
CHAIN_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Modules below the partition are found by file name in rtl/ and tb/models/.
chain:
	$(VERILATOR) $(VERILATOR_FLAGS) --timescale 1ns/1ps -Wno-SPECIFYIGN --top-module chain_tb \
	  -Mdir $(BUILD)/chain +libext+.sv -y $(ROOT)/rtl -y $(ROOT)/tb/models -v $(CHAIN_CELLS) \
	  $(ROOT)/rtl/iqc_pkg.sv $(ROOT)/rtl/iqc_chain.sv $(UNIT_DIR)/chain_tb.sv
	set -e; for run in $(CHAIN_RUNS); do \
	  $(BUILD)/chain/Vchain_tb +case=$(ROOT)/tests/cases/$${run%%:*} +chain=$${run##*:}; \
	done
