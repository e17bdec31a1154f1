UNITS += detector

detector:
	python3 $(UNIT_DIR)/gen_units.py $(BUILD)/detector/vectors detector
	$(VERILATOR) $(VERILATOR_FLAGS) -I$(UNIT_DIR) --top-module detector_tb -Mdir $(BUILD)/detector \
	  $(ROOT)/rtl/iqc_pkg.sv $(ROOT)/rtl/iqc_detector.sv $(UNIT_DIR)/detector_tb.sv
	$(BUILD)/detector/Vdetector_tb +vectors=$(BUILD)/detector/vectors/detector.txt
