# SIMULATOR
SIMULATOR := poppy sim
SCAN_SIMULATOR := $(SIMULATOR) -f {files} --top {top} -nospecify --seed 1

# FOUR-STATE RESET CHECK
XPROP_DIR := $(CHECK_DIR)/xprop
XPROP_FILES := tb/models/fakeram7_128x64.sv tb/models/fakeram_256x64.sv tests/xprop_tb.sv
XPROP_CELLS := $(CHECK_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Runs the bench on a file list and keeps the verdict line: $(call xprop_run,LIST)
define xprop_run
	$(SIMULATOR) -f $(1) --top xprop_tb --seed 1 > $(1:.f=.log) 2>&1; \
	  status=$$?; grep -h '^xprop:' $(1:.f=.log) || echo "xprop: FAIL, no verdict in $(1:.f=.log)"; exit $$status
endef

xprop:
	@mkdir -p $(XPROP_DIR)
	@python3 checks/file_list.py designs/iqc_top.json $(XPROP_FILES) --library $(XPROP_CELLS) > $(XPROP_DIR)/files.f
	@$(call xprop_run,$(XPROP_DIR)/files.f)

# The chain controller without the reset of status_tones must fail.
xprop-selftest:
	@mkdir -p $(XPROP_DIR)/unreset
	@sed "/status_tones <= '0;/d" rtl/iqc_chain_ctrl.sv > $(XPROP_DIR)/unreset/iqc_chain_ctrl.sv
	@python3 checks/file_list.py designs/iqc_top.json $(XPROP_FILES) --library $(XPROP_CELLS) \
	  --replace rtl/iqc_chain_ctrl.sv=$(XPROP_DIR)/unreset/iqc_chain_ctrl.sv > $(XPROP_DIR)/unreset/files.f
	@! ($(call xprop_run,$(XPROP_DIR)/unreset/files.f))
