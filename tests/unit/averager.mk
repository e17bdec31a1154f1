UNITS += averager

averager:
	python3 $(UNIT_DIR)/gen_units.py $(BUILD)/averager/vectors averager
	$(VERILATOR) $(VERILATOR_FLAGS) -I$(UNIT_DIR) --top-module averager_tb -Mdir $(BUILD)/averager \
	  $(ROOT)/rtl/iqc_pkg.sv $(ROOT)/rtl/iqc_averager.sv $(UNIT_DIR)/averager_tb.sv
	$(BUILD)/averager/Vaverager_tb +vectors=$(BUILD)/averager/vectors/averager.txt
