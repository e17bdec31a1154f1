# Top units with chain stand-ins, on both clocks
UNITS += top_units

TOP_UNITS_CELLS := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TOP_UNITS_RTL := $(addprefix $(ROOT)/rtl/, \
  iqc_pkg.sv iqc_sync.sv iqc_reset_sync.sv iqc_clock_gate.sv \
  iqc_sequencer.sv iqc_vote.sv iqc_regfile.sv iqc_csr_port.sv \
  iqc_top_input.sv iqc_top_output.sv iqc_top_readback.sv iqc_top_column.sv iqc_top.sv)

top_units:
	$(VERILATOR) $(VERILATOR_FLAGS) -Wno-TIMESCALEMOD --top-module top_units_tb -Mdir $(BUILD)/top_units \
	  $(TOP_UNITS_RTL) $(UNIT_DIR)/top_units_tb.sv -v $(TOP_UNITS_CELLS)
	$(BUILD)/top_units/Vtop_units_tb
