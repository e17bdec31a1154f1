UNITS += compensator

compensator:
	python3 $(UNIT_DIR)/gen_units.py $(BUILD)/compensator/vectors compensator
	$(VERILATOR) $(VERILATOR_FLAGS) -I$(UNIT_DIR) --top-module compensator_tb -Mdir $(BUILD)/compensator \
	  $(ROOT)/rtl/iqc_pkg.sv $(ROOT)/rtl/iqc_compensator.sv $(UNIT_DIR)/compensator_tb.sv
	$(BUILD)/compensator/Vcompensator_tb +vectors=$(BUILD)/compensator/vectors/compensator.txt
