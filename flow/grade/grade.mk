# 1.2 GHZ SPEED GRADE
# The grade lays out A0's netlists on A0's outlines, pins and macro places with
# core_clk at 833.3 ps, and then gives its top the power-up fix by an ECO in
# spare cells, as B0 does. Each level is laid out by a make of its own, with
# the grade's build folders and period on the command line, so that the
# partition's and the top's rules serve both grades unchanged. Both levels
# start from A0's synthesized netlists and reach the period in layout: the
# partition so that its utilization stays A0's, and the top because its own
# synthesis for 833.3 ps crowded the spine of column 2 past what detailed
# routing clears.
GRADE_PERIOD := 833.3
GRADE_CHAIN := $(BUILD)/iqc_chain_1200
GRADE_TOP := $(BUILD)/iqc_top_1200
GRADE_FIXED := $(BUILD)/iqc_top_1200-powerup
GRADE_FIXED_FINAL := $(GRADE_FIXED)/final/iqc_top
GRADE_SIGNOFF_CHAIN := $(BUILD)/signoff/iqc_chain_1200
GRADE_SIGNOFF_TOP := $(BUILD)/signoff/iqc_top_1200
GRADE_MAKE = $(MAKE) --no-print-directory CHAIN=$(GRADE_CHAIN) TOP=$(GRADE_TOP) CORE_PERIOD=$(GRADE_PERIOD) \
	CHAIN_NETLIST_FROM=$(abspath $(CHAIN))/synth TOP_NETLIST_FROM=$(abspath $(TOP))/synth

.PHONY: grade grade-chain grade-chain-views grade-top grade-checks grade-utilization \
	signoff-chain-1200 signoff-top-1200

grade: grade-top

grade-chain: $(CHAIN)/synth/iqc_chain.v
	$(GRADE_MAKE) gds

grade-chain-views: grade-chain
	$(GRADE_MAKE) views

grade-top: grade-chain-views $(TOP)/synth/iqc_top.v
	$(GRADE_MAKE) top-gds

# POWER-UP FIX
# The grade's top takes the fix by the ECO that B0 runs after its own, on its
# finished layout, and its sign-off reads the fixed RTL and its reference
# netlist, which grade-fixed makes too. That layout's rules are the grade
# make's, so this make builds it only where it is missing.
GRADE_FIXED_ENV := FLOW_BUILD=$(GRADE_FIXED) PARTITION_VIEWS=$(GRADE_CHAIN)/views FLOW_THREADS=$(TOP_THREADS) \
	CORE_PERIOD=$(GRADE_PERIOD) POWERUP_FIX=1

.PHONY: grade-fixed
grade-fixed: grade-top
	$(MAKE) --no-print-directory $(GRADE_FIXED_FINAL).gds $(POWERUP_TOP_SYNTH)

ifneq ($(TOP),$(GRADE_TOP))
$(GRADE_TOP)/6_finish.odb:
	$(MAKE) --no-print-directory grade-top
endif

$(GRADE_FIXED)/6_finish.odb: $(GRADE_TOP)/6_finish.odb flow/eco/top_1200.tcl $(TOP_ECO_SCRIPTS) $(TOP_FLOW)
	$(call top_eco,flow/eco/top_1200.tcl,$(GRADE_FIXED),$(GRADE_FIXED_ENV),$(GRADE_TOP)/6_finish.odb)

$(GRADE_FIXED_FINAL).def $(GRADE_FIXED_FINAL).v $(GRADE_FIXED_FINAL).spef: $(GRADE_FIXED)/6_finish.odb

$(GRADE_FIXED_FINAL).gds: $(GRADE_FIXED)/6_finish.odb flow/gds.py
	$(call top_eco_gds,$(GRADE_FIXED_FINAL),$(GRADE_TOP)/iqc_chain.lef,$(GRADE_CHAIN)/final/iqc_chain.gds)

# REFERENCE NETLIST
# The fixed RTL synthesized as A0's top, for the equivalence of the grade's
# ECO layout and for its early checks.
POWERUP_TOP_SYNTH := $(POWERUP_SOURCES)/synth/iqc_top/iqc_top.v

$(POWERUP_TOP_SYNTH): $(POWERUP_SOURCES)/rtl/.patched $(TOP_SDC) tools/synth.tcl flow/kit.tcl $(CHAIN)/views/iqc_chain_slow.lib
	$(call logged,POWERUP_FIX=1 SYNTH_TOP=iqc_top SYNTH_OUT=$(@D) SYNTH_SDC=$(TOP_SDC) SYNTH_THREADS=$(TOP_THREADS) \
		SYNTH_RTL="$(patsubst rtl/%,$(POWERUP_SOURCES)/rtl/%,$(RTL))" SYNTH_KEEP="$(TOP_UNITS)" \
		SYNTH_LIBS="$(CHAIN)/views/iqc_chain_slow.lib" $(SYNTH_TOOL) tools/synth.tcl,$(@D)/synth.log)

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
	$(GRADE_MAKE) -k checks CHECK_DIR=$(BUILD)/checks-1200 POWERUP_FIX=1 CHECK_TOP_DEF=$(GRADE_FIXED_FINAL).def \
	  SIGNOFF_CHAIN_OUT=$(GRADE_SIGNOFF_CHAIN) SIGNOFF_TOP_OUT=$(GRADE_SIGNOFF_TOP)

grade-utilization:
	$(GRADE_MAKE) utilization

# HAND-OFF
# The grade's folder takes the rules of A0's, with the grade's finished
# layouts read as they are, since this make has no rules for them. Every
# session that reads the constraints gets the grade's period.
handoff_1200_env := CORE_PERIOD=$(GRADE_PERIOD) POWERUP_FIX=1
handoff_1200_iqc_chain_build := $(GRADE_CHAIN)
handoff_1200_iqc_chain_views := $(GRADE_CHAIN)/views
handoff_1200_iqc_chain_sdc := $(CHAIN_SDC)
handoff_1200_iqc_top_build := $(GRADE_FIXED)
handoff_1200_iqc_top_views := $(GRADE_FIXED)/views
handoff_1200_iqc_top_sdc := $(TOP_SDC)

GRADE_TOP_VIEWS := $(GRADE_FIXED)/views/iqc_top.lef $(HANDOFF_CORNERS:%=$(GRADE_FIXED)/views/iqc_top_%.lib)

$(GRADE_FIXED)/views/iqc_top_%.lib: $(GRADE_FIXED)/6_finish.odb flow/handoff/top_views.tcl $(HANDOFF_TOP_SCRIPTS) $(TOP_SDC) \
		$(GRADE_CHAIN)/views/iqc_chain_%.lib
	$(call logged,$(GRADE_FIXED_ENV) VIEW_CORNER=$* $(LAYOUT) flow/handoff/top_views.tcl,$(GRADE_FIXED)/logs/views_$*.log)

$(GRADE_FIXED)/views/iqc_top.full.lef: $(GRADE_FIXED)/views/iqc_top_slow.lib

$(HANDOFF)/1200/iqc_chain/iqc_chain.lef: $(GRADE_TOP)/iqc_chain.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/1200/iqc_top/iqc_top.lef: $(GRADE_FIXED)/views/iqc_top.lef
	@mkdir -p $(@D)
	cp $< $@

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,1200,$(level))))

.PHONY: handoff-1200
handoff-1200: $(GRADE_TOP_VIEWS) $(call handoff_files,1200)
