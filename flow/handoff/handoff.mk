# HAND-OFF
# The views that chip integration takes, for both levels of A0, of B0 and of
# the 1.2 GHz grade, each in build/handoff/REVISION/LEVEL, where the grade's
# REVISION is 1200. Every view is copied or written from the finished layout
# of its level.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_LEVELS := iqc_chain iqc_top

# SOURCES
# Finished layout, Liberty views and the constraint files that sign-off reads,
# by revision and level.
handoff_a0_iqc_chain_build := $(CHAIN)
handoff_a0_iqc_chain_views := $(CHAIN)/views
handoff_a0_iqc_chain_sdc := $(CHAIN_SDC)
handoff_a0_iqc_top_build := $(TOP)
handoff_a0_iqc_top_views := $(TOP)/views
handoff_a0_iqc_top_sdc := $(TOP_SDC)
handoff_b0_iqc_chain_build := $(B0_CHAIN)
handoff_b0_iqc_chain_views := $(B0_CHAIN)/views
handoff_b0_iqc_chain_sdc := $(CHAIN_SDC) $(B0_CHAIN_SDC)
handoff_b0_iqc_top_build := $(B0_TOP)
handoff_b0_iqc_top_views := $(B0_TOP)/views
handoff_b0_iqc_top_sdc := $(TOP_SDC)
handoff_b0_env := POWERUP_FIX=1

HANDOFF_TOP_SCRIPTS := flow/kit.tcl flow/lib.tcl flow/top/lib.tcl flow/top/config.tcl
HANDOFF_CHAIN_SCRIPTS := flow/kit.tcl flow/lib.tcl flow/chain/config.tcl

# TOP VIEWS
# The top's Liberty views are written as the partition's are, one corner a
# session, with the partitions' views of that corner. The slow session also
# writes the abstract, whose pin tracks are then opened.
$(TOP)/views/iqc_top_%.lib: $(TOP)/6_finish.odb flow/handoff/top_views.tcl $(HANDOFF_TOP_SCRIPTS) $(TOP_SDC) $(CHAIN)/views/iqc_chain_%.lib
	$(call logged,$(TOP_ENV) VIEW_CORNER=$* $(LAYOUT) flow/handoff/top_views.tcl,$(TOP)/logs/views_$*.log)

$(B0_TOP)/views/iqc_top_%.lib: $(B0_TOP)/6_finish.odb flow/handoff/top_views.tcl $(HANDOFF_TOP_SCRIPTS) $(TOP_SDC) $(B0_CHAIN)/views/iqc_chain_%.lib
	$(call logged,$(B0_TOP_ENV) VIEW_CORNER=$* $(LAYOUT) flow/handoff/top_views.tcl,$(B0_TOP)/logs/views_$*.log)

TOP_VIEWS := $(TOP)/views/iqc_top.lef $(HANDOFF_CORNERS:%=$(TOP)/views/iqc_top_%.lib)
B0_TOP_VIEWS := $(B0_TOP)/views/iqc_top.lef $(HANDOFF_CORNERS:%=$(B0_TOP)/views/iqc_top_%.lib)

$(TOP)/views/iqc_top.full.lef: $(TOP)/views/iqc_top_slow.lib

$(B0_TOP)/views/iqc_top.full.lef: $(B0_TOP)/views/iqc_top_slow.lib

%/views/iqc_top.lef: %/views/iqc_top.full.lef %/final/iqc_top.def flow/handoff/abstract.py flow/lef_abstract.py
	python3 flow/handoff/abstract.py $< --def $*/final/iqc_top.def --out $@

# PARTITION ABSTRACT
# Integration gets the copy that the top reads, with the pin tracks open. B0
# keeps the A0 abstract, which its own views rule compares with its own.
$(HANDOFF)/a0/iqc_chain/iqc_chain.lef: $(TOP)/iqc_chain.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/b0/iqc_chain/iqc_chain.lef: $(B0_CHAIN)/views/iqc_chain.lef
	$(call a0_product,$(TOP)/iqc_chain.lef)
	@mkdir -p $(@D)
	cp $(TOP)/iqc_chain.lef $@

$(HANDOFF)/a0/iqc_top/iqc_top.lef: $(TOP)/views/iqc_top.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/b0/iqc_top/iqc_top.lef: $(B0_TOP)/views/iqc_top.lef
	@mkdir -p $(@D)
	cp $< $@

# ONE FOLDER
# $(call handoff_level,REVISION,LEVEL) gives the rules of one folder. An SDC is
# written for each mode and corner, because its port delays include the
# clock's arrival at that corner, and each is read back in plain OpenSTA with
# the folder's netlist and views. The top's read-back takes the partition's
# views from the folder of the same revision. The settings in
# handoff_REVISION_env go into the environment of every SDC session of the
# revision, such as the grade's period.
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))
handoff_settings = $(strip $(handoff_$(1)_env) $(if $(filter iqc_top,$(2)),PARTITION_VIEWS=$(handoff_$(1)_iqc_chain_views) FLOW_THREADS=$(TOP_THREADS),FLOW_THREADS=$(THREADS)))
handoff_partition = $(if $(filter iqc_top,$(2)),$(HANDOFF_CORNERS:%=$(handoff_$(1)_iqc_chain_views)/iqc_chain_%.lib))
handoff_readback_views = $(if $(filter iqc_top,$(2)),$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/iqc_chain/iqc_chain_%.lib))

define handoff_level
$(HANDOFF)/$(1)/$(2)/$(2).gds: $(handoff_$(1)_$(2)_build)/final/$(2).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2).spef: $(handoff_$(1)_$(2)_build)/final/$(2).spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2)_%.lib: $(handoff_$(1)_$(2)_views)/$(2)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2).v: $(handoff_$(1)_$(2)_build)/6_finish.odb flow/handoff/netlist.tcl
	@mkdir -p $$(@D)
	$$(call logged,FLOW_BUILD=$(handoff_$(1)_$(2)_build) HANDOFF_DESIGN=$(2) HANDOFF_FOLDER=$$(@D) \
		$$(LAYOUT) flow/handoff/netlist.tcl,$(HANDOFF)/logs/$(1)/$(2).netlist.log)

$(HANDOFF)/$(1)/$(2)/$(2).pg.v: $(HANDOFF)/$(1)/$(2)/$(2).v

$(HANDOFF)/$(1)/$(2)/$(2)_%.sdc: $(handoff_$(1)_$(2)_build)/6_finish.odb flow/handoff/sdc.tcl $(handoff_$(1)_$(2)_sdc) \
		$(if $(filter iqc_top,$(2)),$(HANDOFF_TOP_SCRIPTS),$(HANDOFF_CHAIN_SCRIPTS)) $(call handoff_partition,$(1),$(2))
	@mkdir -p $$(@D)
	$$(call logged,FLOW_BUILD=$(handoff_$(1)_$(2)_build) $(call handoff_settings,$(1),$(2)) HANDOFF_DESIGN=$(2) \
		HANDOFF_MODE=$$(call handoff_mode,$$*) HANDOFF_CORNER=$$(call handoff_corner,$$*) \
		HANDOFF_CONSTRAINTS="$(handoff_$(1)_$(2)_sdc)" HANDOFF_SDC=$$@ \
		$$(LAYOUT) flow/handoff/sdc.tcl,$(HANDOFF)/logs/$(1)/$(2)_$$*.sdc.log)

$(HANDOFF)/logs/$(1)/$(2)_%.readback: $(HANDOFF)/$(1)/$(2)/$(2)_%.sdc $(HANDOFF)/$(1)/$(2)/$(2).v \
		$(HANDOFF)/$(1)/$(2)/$(2).spef flow/handoff/readback.tcl flow/kit.tcl $(call handoff_readback_views,$(1),$(2))
	@rm -f $$@
	$$(call logged,HANDOFF_DESIGN=$(2) HANDOFF_CORNER=$$(call handoff_corner,$$*) HANDOFF_FOLDER=$(HANDOFF)/$(1)/$(2) \
		HANDOFF_SDC=$$< HANDOFF_PARTITION=$(HANDOFF)/$(1)/iqc_chain \
		sta -no_init -no_splash -threads $(THREADS) -exit flow/handoff/readback.tcl,$$@.log)
	@grep -q "^readback: done" $$@.log || (echo "handoff: the read-back of $$< did not finish"; false)
	@grep -H "^worst slack" $$@.log
	@touch $$@
endef

$(foreach revision,a0 b0,$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(revision),$(level)))))

# $(call handoff_files,REVISION) lists every view of a revision and the
# read-back of each SDC.
handoff_sdc_names = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(1)_$(mode)_%))
handoff_files = $(foreach level,$(HANDOFF_LEVELS),\
	$(addprefix $(HANDOFF)/$(1)/$(level)/$(level),.gds .lef .v .pg.v .spef $(HANDOFF_CORNERS:%=_%.lib)) \
	$(patsubst %,$(HANDOFF)/$(1)/$(level)/%.sdc,$(call handoff_sdc_names,$(level))) \
	$(patsubst %,$(HANDOFF)/logs/$(1)/%.readback,$(call handoff_sdc_names,$(level))))

# TARGETS
# A0 comes from its own rules. B0 reads A0's finished layouts without naming
# them, so it runs in a make of its own once A0 is complete, as for sign-off.
# The grade's layouts are built by makes of their own, and its folder is
# written by another once they are complete. Its rules are in the grade's
# make file, which is read after this one.
.PHONY: handoff handoff-a0 handoff-b0
handoff-a0: gds top-gds views $(TOP_VIEWS) $(call handoff_files,a0)

handoff-b0: b0-chain-gds b0-chain-views b0-top-gds $(B0_TOP_VIEWS) $(call handoff_files,b0)

handoff: handoff-a0
	$(MAKE) handoff-b0
	$(MAKE) grade
	$(MAKE) handoff-1200
	cp flow/handoff/README.rst $(HANDOFF)/README.rst
	python3 flow/handoff/manifest.py $(HANDOFF) --out $(HANDOFF)/MANIFEST
