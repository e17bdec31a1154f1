UNITS += fft

FFT_SOURCES := $(addprefix $(ROOT)/rtl/,iqc_fft_control.sv iqc_fft_twiddle.sv iqc_fft_crossbar.sv \
	iqc_fft_butterfly.sv iqc_fft.sv) $(UNIT_DIR)/fft_tb.sv

fft:
	python3 $(ROOT)/model/fft_schedule.py
	python3 $(UNIT_DIR)/gen_fft.py $(BUILD)/fft/vectors
	$(VERILATOR) $(VERILATOR_FLAGS) -I$(UNIT_DIR) --top-module fft_tb -Mdir $(BUILD)/fft $(FFT_SOURCES)
	$(BUILD)/fft/Vfft_tb +vectors=$(BUILD)/fft/vectors
