# TOP BUILD
TOP := $(BUILD)/iqc_top
TOP_SDC := constraints/iqc_top.sdc
TOP_UNITS := iqc_sequencer iqc_vote iqc_regfile iqc_csr_port iqc_top_column iqc_top_readback iqc_top_input iqc_top_output
TOP_FLOW := flow/kit.tcl flow/lib.tcl flow/top/lib.tcl flow/top/config.tcl $(TOP_SDC) $(wildcard tools/top_hooks/*.tcl)
TOP_THREADS := 6
TOP_ENV := FLOW_BUILD=$(TOP) PARTITION_VIEWS=$(CHAIN)/views FLOW_THREADS=$(TOP_THREADS)
TOP_FINAL := $(TOP)/final/iqc_top

include tools/top_flow.mk

# The partition's views come from its last stage so far.
CHAIN_VIEW_STAGE ?= 3_place
CHAIN_VIEWS := $(CHAIN)/views/iqc_chain.lef $(addprefix $(CHAIN)/views/iqc_chain_,slow.lib fast.lib typical.lib)

.PHONY: top-views top-synth top-floorplan top-pdn top-bumps top-drop top-place top-cts top-route top-finish top-gds top-picture

top-views: $(CHAIN_VIEWS)
top-synth: $(TOP)/synth/iqc_top.v
top-floorplan: $(TOP)/1_floorplan.odb
top-pdn: $(TOP)/2_pdn.odb
top-place: $(TOP)/3_place.odb
top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_route.odb
top-finish: $(TOP)/6_finish.odb
top-gds: $(TOP_FINAL).gds

# PARTITION VIEWS
# One session a corner, and the slow one also writes the abstract.
$(CHAIN)/views/iqc_chain_%.lib: $(CHAIN)/$(CHAIN_VIEW_STAGE).odb flow/chain/views.tcl $(CHAIN_FLOW) $(CHAIN_SDC)
	$(call logged,FLOW_BUILD=$(CHAIN) FLOW_THREADS=$(THREADS) VIEW_CORNER=$* VIEW_STAGE=$(CHAIN_VIEW_STAGE) $(LAYOUT) flow/chain/views.tcl,$(CHAIN)/logs/views_$*.log)

$(CHAIN)/views/iqc_chain.lef: $(CHAIN)/views/iqc_chain_slow.lib

# TOP SYNTHESIS
# The partition is a library cell here, timed by its slow view. A speed grade
# may lay out the netlist of another build, named by TOP_NETLIST_FROM.
ifeq ($(TOP_NETLIST_FROM),)
$(TOP)/synth/iqc_top.v: $(RTL) $(TOP_SDC) tools/synth.tcl flow/kit.tcl $(CHAIN)/views/iqc_chain_slow.lib
	$(call logged,SYNTH_TOP=iqc_top SYNTH_OUT=$(@D) SYNTH_SDC=$(TOP_SDC) SYNTH_THREADS=$(TOP_THREADS) \
		SYNTH_RTL="$(RTL)" SYNTH_KEEP="$(TOP_UNITS)" SYNTH_LIBS="$(CHAIN)/views/iqc_chain_slow.lib" \
		$(SYNTH_TOOL) tools/synth.tcl,$(@D)/synth.log)
else
$(TOP)/synth/iqc_top.v: $(TOP_NETLIST_FROM)/iqc_top.v
	$(copy_synthesis)
endif

# TOP LAYOUT
# Each stage ends with the checks that its hook names, and is then timed again
# in the functional and the shift mode, with the test pins held as sign-off
# holds them.
define top_stage
	$(call top_layout,flow/top/$(1).tcl,$(TOP)/logs/$(1).log,$(1))
	$(call top_layout,flow/top/modes.tcl,$(TOP)/logs/$(1).func.log,,MODE_STAGE=$(1) MODE=func)
	$(call top_layout,flow/top/modes.tcl,$(TOP)/logs/$(1).shift.log,,MODE_STAGE=$(1) MODE=shift)
	@grep -H "worst slack" $(TOP)/reports/$(1).slack.rpt $(TOP)/reports/$(1).func.slack.rpt $(TOP)/reports/$(1).shift.slack.rpt
endef

# The partition's abstract closes M5 over its pins, which sit at its edge, so
# the top reads a copy with the pins' own tracks open.
$(TOP)/iqc_chain.lef: $(CHAIN)/views/iqc_chain.lef flow/top/abstract.py flow/lef_abstract.py
	@mkdir -p $(@D)
	python3 flow/top/abstract.py $< --out $@

$(TOP)/1_floorplan.odb: $(TOP)/synth/iqc_top.v $(TOP)/iqc_chain.lef flow/top/1_floorplan.tcl $(TOP_FLOW) $(CHAIN_VIEWS)
	$(call top_layout,flow/top/1_floorplan.tcl,$(TOP)/logs/1_floorplan.log)

$(TOP)/2_pdn.odb: $(TOP)/1_floorplan.odb flow/top/2_pdn.tcl $(TOP_FLOW)
	$(call top_layout,flow/top/2_pdn.tcl,$(TOP)/logs/2_pdn.log)

$(TOP)/3_place.odb: $(TOP)/2_pdn.odb flow/top/3_place.tcl flow/top/spares.tcl flow/top/scan.tcl flow/top/modes.tcl $(TOP_FLOW)
	$(call top_stage,3_place)

$(TOP)/4_cts.odb: $(TOP)/3_place.odb flow/top/4_cts.tcl flow/top/scan_order.tcl flow/top/strips.tcl flow/top/modes.tcl $(TOP_FLOW)
	$(call top_stage,4_cts)

$(TOP)/5_route.odb: $(TOP)/4_cts.odb flow/top/5_route.tcl flow/top/modes.tcl $(TOP_FLOW)
	$(call top_stage,5_route)

$(TOP)/6_finish.odb: $(TOP)/5_route.odb flow/top/6_finish.tcl flow/top/modes.tcl $(TOP_FLOW)
	$(call top_stage,6_finish)

$(TOP)/3_place.def: $(TOP)/3_place.odb

$(TOP_FINAL).def $(TOP_FINAL).v $(TOP_FINAL).spef: $(TOP)/6_finish.odb

# GDS
# Cells and partitions come in as instances, each partition from its own GDS.
$(TOP_FINAL).gds: $(TOP)/6_finish.odb flow/gds.py $(CHAIN_FINAL).gds $(TOP)/iqc_chain.lef
	python3 flow/gds.py --def $(TOP_FINAL).def --top iqc_top --tech $(PLATFORM)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
		$(TOP)/iqc_chain.lef) \
		$(addprefix --gds ,$(foreach flavour,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)) \
		--block iqc_chain=$(CHAIN_FINAL).gds --black-box 'fakeram.*' --out $@ > $(TOP)/logs/gds.log 2>&1 || (tail -5 $(TOP)/logs/gds.log; false)
	@tail -1 $(TOP)/logs/gds.log

# BUMPS
# The source points for sign-off, and the copy of them that is kept with the flow.
$(TOP)/bumps.toml: $(TOP)/2_pdn.odb flow/top/bumps.tcl $(TOP_FLOW)
	$(call top_layout,flow/top/bumps.tcl,$(TOP)/logs/bumps.log)

top-bumps: $(TOP)/bumps.toml
	cp $< flow/top/bumps.toml

# DROP ESTIMATE
top-drop: $(TOP)/bumps.toml flow/top/drop.tcl $(CHAIN_VIEWS)
	$(call top_layout,flow/top/drop.tcl,$(TOP)/logs/drop.log)
	@grep -h "^Net\|^Percentage" $(TOP)/logs/drop.log

# PICTURE
top-picture: $(TOP_FINAL).def flow/top/picture.tcl
	@mkdir -p $(TOP)/logs doc/images
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(TOP) PARTITION_VIEWS=$(CHAIN)/views PICTURE=$(TOP)/top_routed.png \
		openroad -exit flow/top/picture.tcl > $(TOP)/logs/picture.log 2>&1
	convert $(TOP)/top_routed.png -resize 1000x -colors 16 doc/images/top_routed.png
