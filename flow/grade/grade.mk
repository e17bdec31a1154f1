# 1.2 GHZ SPEED GRADE
# The grade lays out A0's RTL on A0's outlines, pins and macro places with
# core_clk at 833.3 ps. Each of its levels is built by a make of its own, with
# the grade's build folders and period on the command line, so that the
# partition's and the top's rules serve both grades unchanged. The partition
# starts from A0's synthesized netlist, so that its utilization is A0's, and
# reaches the period in layout; the top is synthesized for the new period.
GRADE_PERIOD := 833.3
GRADE_CHAIN := $(BUILD)/iqc_chain_1200
GRADE_TOP := $(BUILD)/iqc_top_1200
GRADE_SIGNOFF_CHAIN := $(BUILD)/signoff/iqc_chain_1200
GRADE_SIGNOFF_TOP := $(BUILD)/signoff/iqc_top_1200
GRADE_MAKE = $(MAKE) --no-print-directory CHAIN=$(GRADE_CHAIN) TOP=$(GRADE_TOP) CORE_PERIOD=$(GRADE_PERIOD) \
	CHAIN_NETLIST_FROM=$(abspath $(CHAIN))/synth

.PHONY: grade grade-chain grade-chain-views grade-top grade-checks grade-utilization \
	signoff-chain-1200 signoff-top-1200

grade: grade-top

grade-chain: $(CHAIN)/synth/iqc_chain.v
	$(GRADE_MAKE) gds

grade-chain-views: grade-chain
	$(GRADE_MAKE) views

grade-top: grade-chain-views
	$(GRADE_MAKE) top-gds

# SIGN-OFF
# The grade's top draws, for each partition, the power that the grade
# partition's whole sign-off run measured.
signoff-chain-1200:
	signoff run signoff/iqc_chain_1200.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF_CHAIN)

$(GRADE_TOP)/partition_power.toml: $(GRADE_SIGNOFF_CHAIN)/report.json flow/grade/partition_power.py
	@mkdir -p $(@D)
	python3 flow/grade/partition_power.py $< --macro iqc_chain --out $@

signoff-top-1200: signoff-chain-1200
	$(MAKE) --no-print-directory $(GRADE_TOP)/partition_power.toml
	signoff run signoff/iqc_top_1200.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF_TOP)

# OWN CHECKS
grade-checks:
	$(GRADE_MAKE) -k checks CHECK_DIR=$(BUILD)/checks-1200 \
	  SIGNOFF_CHAIN_OUT=$(GRADE_SIGNOFF_CHAIN) SIGNOFF_TOP_OUT=$(GRADE_SIGNOFF_TOP)

grade-utilization:
	$(GRADE_MAKE) utilization
