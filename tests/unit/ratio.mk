UNITS += ratio

RATIO_CELLS := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RATIO_SOURCES := $(addprefix $(ROOT)/rtl/,iqc_pkg.sv iqc_clock_gate.sv iqc_recip.sv iqc_ratio_mac.sv iqc_ratio_lane.sv \
	iqc_ratio_fetch.sv iqc_ratio.sv) $(UNIT_DIR)/ratio_tb.sv

ratio:
	python3 $(UNIT_DIR)/gen_ratio.py $(BUILD)/ratio/vectors
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module ratio_tb -Mdir $(BUILD)/ratio $(RATIO_SOURCES) \
	  -v $(RATIO_CELLS)
	$(BUILD)/ratio/Vratio_tb +vectors=$(BUILD)/ratio/vectors
