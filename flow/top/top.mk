# TOP BUILD
TOP := $(BUILD)/iqc_top
TOP_SDC := constraints/iqc_top.sdc
TOP_UNITS := iqc_sequencer iqc_vote iqc_regfile iqc_csr_port
TOP_FLOW := flow/kit.tcl flow/lib.tcl flow/top/config.tcl
TOP_ENV := FLOW_BUILD=$(TOP) PARTITION_VIEWS=$(CHAIN)/views FLOW_THREADS=$(THREADS)

# The partition's views come from its last stage so far.
CHAIN_VIEW_STAGE ?= 3_place
CHAIN_VIEWS := $(CHAIN)/views/iqc_chain.lef $(addprefix $(CHAIN)/views/iqc_chain_,slow.lib fast.lib typical.lib)

.PHONY: top-views top-synth top-floorplan top-pdn top-bumps top-drop top-place top-picture

top-views: $(CHAIN_VIEWS)
top-synth: $(TOP)/synth/iqc_top.v
top-floorplan: $(TOP)/1_floorplan.odb
top-pdn: $(TOP)/2_pdn.odb
top-place: $(TOP)/3_place.odb

# PARTITION VIEWS
# One session a corner, and the slow one also writes the abstract.
$(CHAIN)/views/iqc_chain_%.lib: $(CHAIN)/$(CHAIN_VIEW_STAGE).odb flow/chain/views.tcl $(CHAIN_FLOW) $(CHAIN_SDC)
	$(call logged,FLOW_BUILD=$(CHAIN) FLOW_THREADS=$(THREADS) VIEW_CORNER=$* VIEW_STAGE=$(CHAIN_VIEW_STAGE) $(LAYOUT) flow/chain/views.tcl,$(CHAIN)/logs/views_$*.log)

$(CHAIN)/views/iqc_chain.lef: $(CHAIN)/views/iqc_chain_slow.lib

# TOP SYNTHESIS
# The partition is a library cell here, timed by its slow view.
$(TOP)/synth/iqc_top.v: $(RTL) $(TOP_SDC) tools/synth.tcl flow/kit.tcl $(CHAIN)/views/iqc_chain_slow.lib
	$(call logged,SYNTH_TOP=iqc_top SYNTH_OUT=$(@D) SYNTH_SDC=$(TOP_SDC) SYNTH_THREADS=$(THREADS) \
		SYNTH_RTL="$(RTL)" SYNTH_KEEP="$(TOP_UNITS)" SYNTH_LIBS="$(CHAIN)/views/iqc_chain_slow.lib" \
		$(SYNTH_TOOL) tools/synth.tcl,$(@D)/synth.log)

# TOP LAYOUT
$(TOP)/1_floorplan.odb: $(TOP)/synth/iqc_top.v flow/top/1_floorplan.tcl $(TOP_FLOW) $(TOP_SDC) $(CHAIN_VIEWS)
	$(call logged,$(TOP_ENV) $(LAYOUT) flow/top/1_floorplan.tcl,$(TOP)/logs/1_floorplan.log)

$(TOP)/2_pdn.odb: $(TOP)/1_floorplan.odb flow/top/2_pdn.tcl $(TOP_FLOW)
	$(call logged,$(TOP_ENV) $(LAYOUT) flow/top/2_pdn.tcl,$(TOP)/logs/2_pdn.log)

$(TOP)/3_place.odb: $(TOP)/2_pdn.odb flow/top/3_place.tcl flow/top/spares.tcl flow/top/scan.tcl $(TOP_FLOW)
	$(call logged,$(TOP_ENV) $(LAYOUT) flow/top/3_place.tcl,$(TOP)/logs/3_place.log)

$(TOP)/3_place.def: $(TOP)/3_place.odb

# BUMPS
# The source points for sign-off, and the copy of them that is kept with the flow.
$(TOP)/bumps.toml: $(TOP)/2_pdn.odb flow/top/bumps.tcl $(TOP_FLOW)
	$(call logged,$(TOP_ENV) $(LAYOUT) flow/top/bumps.tcl,$(TOP)/logs/bumps.log)

top-bumps: $(TOP)/bumps.toml
	cp $< flow/top/bumps.toml

# DROP ESTIMATE
top-drop: $(TOP)/bumps.toml flow/top/drop.tcl $(CHAIN_VIEWS)
	$(call logged,$(TOP_ENV) $(LAYOUT) flow/top/drop.tcl,$(TOP)/logs/drop.log)
	@grep -h "^Net\|^Percentage" $(TOP)/logs/drop.log

# PICTURE
top-picture: $(TOP)/3_place.def flow/top/picture.tcl
	@mkdir -p $(TOP)/logs doc/images
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(TOP) PARTITION_VIEWS=$(CHAIN)/views PICTURE=$(TOP)/top_placed.png \
		openroad -exit flow/top/picture.tcl > $(TOP)/logs/picture.log 2>&1
	convert $(TOP)/top_placed.png -resize 1000x -colors 16 doc/images/top_placed.png
