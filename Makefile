# BUILD
BUILD := build
CHAIN := $(BUILD)/iqc_chain
RTL := rtl/iqc_pkg.sv $(filter-out rtl/iqc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_ONLY_RTL := rtl/iqc_top%.sv rtl/iqc_regfile.sv rtl/iqc_vote.sv rtl/iqc_sequencer.sv rtl/iqc_csr_port.sv
CHAIN_RTL := $(filter-out $(TOP_ONLY_RTL),$(RTL))
CHAIN_SDC := constraints/iqc_chain.sdc
CHAIN_UNITS := iqc_chain_ctrl iqc_averager iqc_fft iqc_detector iqc_smoother iqc_ratio iqc_compensator
CHAIN_FLOW := flow/kit.tcl flow/lib.tcl flow/chain/config.tcl
CHAIN_FINAL := $(CHAIN)/final/iqc_chain
PLATFORM := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

# The top reads the partition's views from its finished layout.
CHAIN_VIEW_STAGE := 6_finish

# A speed grade lays out the netlists of another build: a rule copies the
# prerequisite's whole synthesis folder, stages included, to its own.
define copy_synthesis
	rm -rf $(@D) $(@D).new
	mkdir -p $(dir $(@D))
	cp -r $(<D) $(@D).new
	mv $(@D).new $(@D)
endef

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place cts route finish views gds picture check test equivalence clean
all: gds

# PARTITION STAGES
synth: $(CHAIN)/synth/iqc_chain.v
floorplan: $(CHAIN)/1_floorplan.odb
pdn: $(CHAIN)/2_pdn.odb
place: $(CHAIN)/3_place.odb
cts: $(CHAIN)/4_cts.odb
route: $(CHAIN)/5_route.odb
finish: $(CHAIN)/6_finish.odb
gds: $(CHAIN_FINAL).gds

# GDS
# Cell layouts of the three flavours come in as instances. The SRAMs have no
# layout in the kit and stay black boxes.
$(CHAIN_FINAL).gds: $(CHAIN)/6_finish.odb flow/gds.py
	python3 flow/gds.py --def $(CHAIN_FINAL).def --top iqc_chain --tech $(PLATFORM)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
		$(PLATFORM)/lef/fakeram7_128x64.lef $(PLATFORM)/lef/fakeram_256x64.lef) \
		$(addprefix --gds ,$(foreach flavour,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)) \
		--black-box 'fakeram.*' --out $@ > $(CHAIN)/logs/gds.log 2>&1 || (tail -5 $(CHAIN)/logs/gds.log; false)
	@tail -1 $(CHAIN)/logs/gds.log

# PICTURE
picture: $(CHAIN)/6_finish.odb flow/chain/picture.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(CHAIN) PICTURE=$(CHAIN)/chain_routed.png \
		openroad -exit flow/chain/picture.tcl > $(CHAIN)/logs/picture.log 2>&1
	convert $(CHAIN)/chain_routed.png -resize 1000x -colors 24 doc/images/chain_routed.png

# CHECKS
check: $(CHAIN)/3_place.def
	python3 flow/check_floorplan.py --config flow/chain/config.tcl --def $(CHAIN)/3_place.def

test: ci

clean:
	rm -rf $(CHAIN) $(TOP)

include tools/flow.mk
include flow/top/top.mk
include checks/checks.mk
include eco/b0/b0.mk
include eco/powerup/powerup.mk
include flow/eco/eco.mk
include flow/handoff/handoff.mk
include flow/grade/grade.mk

# The views' rules come with the top's make file.
views: $(CHAIN_VIEWS)

# SIGN-OFF
# Both levels of A0, of the B0 respin and of the 1.2 GHz grade from a clean
# checkout to GDS, the sign-off command on each, then the project's own
# checks. A level whose misses all stand in tb/pending ends OPEN with exit 0,
# so the run goes on to the next step. B0 starts from A0's finished layouts,
# which its rules do not name as prerequisites, and the grade from A0's
# netlists, so A0's layouts come first, and then B0's and the grade's side by
# side. A top's sign-off reads its partition's, so with make -j3 the three
# partitions are signed off side by side, and then the three tops.
SIGNOFF_JOBS := 5
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-layouts signoff-layouts-b0 signoff-runs signoff-chain signoff-top signoff-chain-b0 \
	signoff-top-b0 signoff-b0 checks-b0
signoff-chain:
	signoff run signoff/iqc_chain.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/iqc_chain

signoff-top: signoff-chain
	signoff run signoff/iqc_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/iqc_top

signoff-chain-b0:
	signoff run signoff/iqc_chain-b0.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/iqc_chain-b0

signoff-top-b0: signoff-chain-b0
	signoff run signoff/iqc_top-b0.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/iqc_top-b0

signoff-b0: signoff-top-b0
signoff-runs: signoff-top signoff-top-b0 signoff-top-1200

signoff-layouts:
	$(MAKE) gds top-gds
	$(MAKE) signoff-layouts-b0 grade-fixed

signoff-layouts-b0:
	$(MAKE) b0-sources b0-synth b0-chain-gds b0-chain-views b0-top-gds b0-xor

# The B0 layouts keep A0's chains, which the ECOs must not break.
checks-b0:
	$(MAKE) -k scan-chain scan-top CHECK_DIR=$(BUILD)/checks-b0 \
	  CHECK_CHAIN_DEF=$(B0_CHAIN_FINAL).def CHECK_TOP_DEF=$(B0_TOP_FINAL).def

# Every own check runs, and the target fails while any of them misses, listed
# in tb/pending or not.
signoff:
	$(MAKE) signoff-layouts
	$(MAKE) signoff-runs
	$(MAKE) -k checks checks-b0 grade-checks
