UNITS += smoother

smoother:
	python3 $(UNIT_DIR)/gen_units.py $(BUILD)/smoother/vectors smoother
	$(VERILATOR) $(VERILATOR_FLAGS) -I$(UNIT_DIR) --top-module smoother_tb -Mdir $(BUILD)/smoother \
	  $(ROOT)/rtl/iqc_pkg.sv $(ROOT)/rtl/iqc_smoother.sv $(UNIT_DIR)/smoother_tb.sv
	$(BUILD)/smoother/Vsmoother_tb +vectors=$(BUILD)/smoother/vectors/smoother.txt
