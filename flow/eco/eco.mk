# B0 RESPIN
# B0 changes metal and vias only. Each level starts from its finished A0
# database, which is what was shipped. A0's rules would rebuild it whenever a
# flow script is newer, so the A0 products are never named as prerequisites
# here: each rule checks that they exist and reads them as they are.
B0 := $(BUILD)/b0
B0_RTL := $(B0)/rtl
B0_PATCH := eco/b0/rtl.patch
B0_CHAIN_SDC := constraints/iqc_chain_b0.sdc
B0_CHAIN := $(BUILD)/iqc_chain-b0
B0_TOP := $(BUILD)/iqc_top-b0
B0_CHAIN_FINAL := $(B0_CHAIN)/final/iqc_chain
B0_TOP_FINAL := $(B0_TOP)/final/iqc_top
B0_CHAIN_VIEWS := $(B0_CHAIN)/views/iqc_chain.lef $(addprefix $(B0_CHAIN)/views/iqc_chain_,slow.lib fast.lib typical.lib)
B0_CHAIN_RTL := $(patsubst rtl/%,$(B0_RTL)/%,$(CHAIN_RTL))
B0_TOP_RTL := $(patsubst rtl/%,$(B0_RTL)/%,$(RTL))
B0_CHAIN_SYNTH := $(B0)/synth/iqc_chain/iqc_chain.v
B0_TOP_SYNTH := $(B0)/synth/iqc_top/iqc_top.v

include tools/eco.mk

# $(call a0_product,FILE) fails when an A0 product is missing.
a0_product = @test -f $(1) || (echo "b0: the A0 product $(1) is missing"; false)

# FROZEN EXCEPTIONS
# Each level's sign-off configuration includes the nets whose V1 vias its ECO
# changes. The nets that the ECO creates, and those that it finds by an RTL
# name, have names that hold through a rebuild of A0. The others are traced
# from registers or gates to nets that synthesis or the layout's repair named,
# so their names come from the ECO's record of each run, as do those of the
# nets that the router moves to make way.
# $(call frozen_except,RECORD,NAMES)
define frozen_except
	{ echo '[frozen]'; echo 'except = ['; \
	  printf '    "%s",\n' $(foreach name,$(2),'$(name)'); \
	  awk -F '\t' '!seen[$$1]++ { printf "    \"%s\",\n", $$1 }' $(1); \
	  echo ']'; } > $@.new
	mv $@.new $@
endef

B0_CHAIN_NAMED := spare_*_low u_ratio.g_lane*.u_lane.accumulate_floor u_ratio.g_lane*.u_lane.above_floor* u_ratio.g_lane*.u_lane.norm_shift*
B0_TOP_NAMED := spare_*_low u_regfile.peak_seen.* u_regfile.core_rdata_next_25 u_regfile.status_read_clear scan_link_spare_*_SDFHx1 \
	u_regfile.u_req_sync.request_qualified u_csr_port.csr_ack_qualified

.PHONY: b0 b0-synth b0-chain b0-chain-views b0-chain-gds b0-top b0-top-gds b0-xor

b0: b0-synth b0-chain-views b0-top-gds b0-xor
b0-synth: $(B0_CHAIN_SYNTH) $(B0_TOP_SYNTH)
b0-chain: $(B0_CHAIN)/6_finish.odb
b0-chain-views: $(B0_CHAIN_VIEWS)
b0-chain-gds: $(B0_CHAIN_FINAL).gds $(B0_CHAIN)/frozen.toml
b0-top: $(B0_TOP)/6_finish.odb
b0-top-gds: $(B0_TOP_FINAL).gds $(B0_TOP)/frozen.toml

# REFERENCE NETLISTS
# The B0 RTL synthesized as A0's, for the equivalence of the ECO layouts. The
# patched RTL comes from the B0 sources' rule.
$(B0_CHAIN_SYNTH): $(B0_RTL)/.patched $(CHAIN_SDC) tools/synth.tcl flow/kit.tcl
	$(call logged,SYNTH_TOP=iqc_chain SYNTH_OUT=$(@D) SYNTH_SDC=$(CHAIN_SDC) SYNTH_THREADS=$(THREADS) \
		SYNTH_RTL="$(B0_CHAIN_RTL)" SYNTH_KEEP="$(CHAIN_UNITS)" $(SYNTH_TOOL) tools/synth.tcl,$(@D)/synth.log)

$(B0_TOP_SYNTH): $(B0_RTL)/.patched $(TOP_SDC) tools/synth.tcl flow/kit.tcl $(B0_CHAIN)/views/iqc_chain_slow.lib
	$(call logged,POWERUP_FIX=1 SYNTH_TOP=iqc_top SYNTH_OUT=$(@D) SYNTH_SDC=$(TOP_SDC) SYNTH_THREADS=$(TOP_THREADS) \
		SYNTH_RTL="$(B0_TOP_RTL)" SYNTH_KEEP="$(TOP_UNITS)" SYNTH_LIBS="$(B0_CHAIN)/views/iqc_chain_slow.lib" \
		$(SYNTH_TOOL) tools/synth.tcl,$(@D)/synth.log)

# PARTITION
$(B0_CHAIN)/6_finish.odb: flow/eco/chain_b0.tcl flow/eco/lib.tcl $(B0_PATCH) $(CHAIN_FLOW) $(CHAIN_SDC) $(B0_CHAIN_SDC)
	$(call a0_product,$(CHAIN)/6_finish.odb)
	$(call a0_product,$(CHAIN_FINAL).spef)
	$(call eco_layout,flow/eco/chain_b0.tcl,$(B0_CHAIN),tools/hooks,ECO_START=$(CHAIN)/6_finish.odb ECO_SPEF=$(CHAIN_FINAL).spef ECO_PATCH=$(B0_PATCH) FLOW_THREADS=$(THREADS))

$(B0_CHAIN_FINAL).def $(B0_CHAIN_FINAL).v $(B0_CHAIN_FINAL).spef: $(B0_CHAIN)/6_finish.odb

$(B0_CHAIN)/frozen.toml: $(B0_CHAIN)/6_finish.odb
	$(call frozen_except,$(B0_CHAIN)/reports/eco.traced,$(B0_CHAIN_NAMED))

$(B0_CHAIN)/views/iqc_chain_%.lib: $(B0_CHAIN)/6_finish.odb flow/chain/views.tcl $(CHAIN_FLOW) $(CHAIN_SDC) $(B0_CHAIN_SDC)
	$(call logged,FLOW_BUILD=$(B0_CHAIN) FLOW_THREADS=$(THREADS) VIEW_CORNER=$* VIEW_STAGE=6_finish VIEW_SDC=$(B0_CHAIN_SDC) \
		$(LAYOUT) flow/chain/views.tcl,$(B0_CHAIN)/logs/views_$*.log)

# The top keeps the A0 abstract, since outline and pins are frozen. The B0
# one must read the same.
$(B0_CHAIN)/views/iqc_chain.lef: $(B0_CHAIN)/views/iqc_chain_slow.lib
	$(call a0_product,$(CHAIN)/views/iqc_chain.lef)
	cmp $(CHAIN)/views/iqc_chain.lef $@

B0_KIT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
B0_KIT_GDS := $(foreach flavour,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(B0_CHAIN_FINAL).gds: $(B0_CHAIN)/6_finish.odb flow/gds.py
	python3 flow/gds.py --def $(B0_CHAIN_FINAL).def --top iqc_chain --tech $(PLATFORM)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(B0_KIT_LEFS) $(PLATFORM)/lef/fakeram7_128x64.lef $(PLATFORM)/lef/fakeram_256x64.lef) \
		$(addprefix --gds ,$(B0_KIT_GDS)) --black-box 'fakeram.*' --out $@ > $(B0_CHAIN)/logs/gds.log 2>&1 \
		|| (tail -5 $(B0_CHAIN)/logs/gds.log; false)
	@tail -1 $(B0_CHAIN)/logs/gds.log

# TOP
# The top reads the B0 partition's timing views and its A0 abstract.
B0_TOP_ENV := FLOW_BUILD=$(B0_TOP) PARTITION_VIEWS=$(B0_CHAIN)/views FLOW_THREADS=$(TOP_THREADS) POWERUP_FIX=1

TOP_ECO_SCRIPTS := flow/eco/top_start.tcl flow/eco/top_powerup.tcl flow/eco/top_finish.tcl flow/eco/lib.tcl

# $(call top_eco,SCRIPT,BUILD,SETTINGS,START) runs a top's ECO on the finished
# layout START and times the result again in both modes.
define top_eco
	$(call eco_layout,$(1),$(2),tools/top_hooks,$(3) ECO_START=$(4))
	$(call top_layout,flow/top/modes.tcl,$(2)/logs/6_finish.func.log,,$(3) MODE_STAGE=6_finish MODE=func)
	$(call top_layout,flow/top/modes.tcl,$(2)/logs/6_finish.shift.log,,$(3) MODE_STAGE=6_finish MODE=shift)
	@grep -H "worst slack" $(2)/reports/6_finish.slack.rpt $(2)/reports/6_finish.func.slack.rpt $(2)/reports/6_finish.shift.slack.rpt
endef

# $(call top_eco_gds,FINAL,ABSTRACT,PARTITION_GDS) streams an ECO top's GDS
# from its DEF, with the partition's GDS as a block.
define top_eco_gds
	python3 flow/gds.py --def $(1).def --top iqc_top --tech $(PLATFORM)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(B0_KIT_LEFS) $(2)) $(addprefix --gds ,$(B0_KIT_GDS)) \
		--block iqc_chain=$(3) --black-box 'fakeram.*' --out $(1).gds > $(dir $(1))../logs/gds.log 2>&1 \
		|| (tail -5 $(dir $(1))../logs/gds.log; false)
	@tail -1 $(dir $(1))../logs/gds.log
endef

$(B0_TOP)/6_finish.odb: flow/eco/top_b0.tcl $(TOP_ECO_SCRIPTS) $(TOP_FLOW) $(B0_CHAIN_VIEWS)
	$(call a0_product,$(TOP)/6_finish.odb)
	$(call top_eco,flow/eco/top_b0.tcl,$(B0_TOP),$(B0_TOP_ENV),$(TOP)/6_finish.odb)

$(B0_TOP_FINAL).def $(B0_TOP_FINAL).v $(B0_TOP_FINAL).spef: $(B0_TOP)/6_finish.odb

$(B0_TOP)/frozen.toml: $(B0_TOP)/6_finish.odb
	$(call frozen_except,$(B0_TOP)/reports/eco.traced,$(B0_TOP_NAMED))

$(B0_TOP_FINAL).gds: $(B0_TOP)/6_finish.odb flow/gds.py $(B0_CHAIN_FINAL).gds
	$(call a0_product,$(TOP)/iqc_chain.lef)
	$(call top_eco_gds,$(B0_TOP_FINAL),$(TOP)/iqc_chain.lef,$(B0_CHAIN_FINAL).gds)

# BASE LAYERS
# Every layer through M1 and V0 of each B0 GDS must match its A0 GDS.
b0-xor: $(B0_CHAIN_FINAL).gds $(B0_TOP_FINAL).gds
	$(call a0_product,$(CHAIN_FINAL).gds)
	$(call a0_product,$(TOP_FINAL).gds)
	python3 checks/base_xor.py $(CHAIN_FINAL).gds $(B0_CHAIN_FINAL).gds --layers $(PLATFORM)/KLayout/asap7.lyp
	python3 checks/base_xor.py $(TOP_FINAL).gds $(B0_TOP_FINAL).gds --layers $(PLATFORM)/KLayout/asap7.lyp
