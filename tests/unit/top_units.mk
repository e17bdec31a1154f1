# Top units with chain stand-ins, on both clocks
UNITS += top_units top_units_a0

TOP_UNITS_CELLS := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TOP_UNITS_FILES := iqc_pkg.sv iqc_sync.sv iqc_reset_sync.sv iqc_clock_gate.sv \
  iqc_sequencer.sv iqc_vote.sv iqc_regfile.sv iqc_csr_port.sv \
  iqc_top_input.sv iqc_top_output.sv iqc_top_readback.sv iqc_top_column.sv iqc_top.sv

# The bench runs on rtl/ with the power-up fix, which the project's make
# writes into build/powerup/rtl.
TOP_UNITS_RTL_DIR ?= $(ROOT)/build/powerup/rtl

# $(call top_units_bench,RTL_DIR,BUILD_DIR)
define top_units_bench
	$(VERILATOR) $(VERILATOR_FLAGS) -Wno-TIMESCALEMOD --top-module top_units_tb -Mdir $(2) \
	  $(addprefix $(1)/,$(TOP_UNITS_FILES)) $(UNIT_DIR)/top_units_tb.sv -v $(TOP_UNITS_CELLS)
endef

top_units:
	@test -f $(TOP_UNITS_RTL_DIR)/.patched || (echo "top_units: no fixed RTL in $(TOP_UNITS_RTL_DIR), run make powerup-sources"; false)
	$(call top_units_bench,$(TOP_UNITS_RTL_DIR),$(BUILD)/top_units)
	$(BUILD)/top_units/Vtop_units_tb

# A0 shipped without the power-up fix, so on rtl/ the power-up orders must
# fail: in each order a pending write reaches its register at least once, and
# csr_ack rises without a request.
top_units_a0:
	$(call top_units_bench,$(ROOT)/rtl,$(BUILD)/top_units_a0)
	@if $(BUILD)/top_units_a0/Vtop_units_tb +power_up_only > $(BUILD)/top_units_a0/run.log 2>&1; then \
	  echo "top_units_a0: A0 passed the power-up orders"; exit 1; fi
	@grep "^FAIL" $(BUILD)/top_units_a0/run.log
	@grep -q "^FAIL core reset released before the port reset, power-up write" $(BUILD)/top_units_a0/run.log
	@grep -q "^FAIL both resets together, core reset of four cycles, power-up write" $(BUILD)/top_units_a0/run.log
	@grep -q "^FAIL csr_ack rises only for a request after power-up" $(BUILD)/top_units_a0/run.log
