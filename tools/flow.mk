# TOOLS
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
THREADS := 8
LAYOUT := FLOW_HOOKS=tools/hooks $(LAYOUT_TOOL) -exit

# Runs a step into its log, and shows the end of the log when the step fails.
define logged
	@mkdir -p $(dir $(2))
	$(1) > $(2) 2>&1 || (tail -30 $(2); false)
endef

# Runs a layout stage. It stops at a constraint that matches nothing or any
# other guess, and fails when a check that the stage's hook names fails.
define layout_stage
	$(call logged,FLOW_BUILD=$(CHAIN) FLOW_HOOKS=tools/hooks $(LAYOUT_TOOL) --no-guess --run-record $(CHAIN)/logs/$(1).json \
		-exit flow/chain/$(1).tcl,$(CHAIN)/logs/$(1).log)
endef

# SYNTHESIS
# A speed grade lays out the netlist of another build, named by
# CHAIN_NETLIST_FROM, and copies its synthesis folder with the stages that the
# equivalence check reads.
ifeq ($(CHAIN_NETLIST_FROM),)
$(CHAIN)/synth/iqc_chain.v: $(CHAIN_RTL) $(CHAIN_SDC) tools/synth.tcl flow/kit.tcl
	$(call logged,SYNTH_TOP=iqc_chain SYNTH_OUT=$(@D) SYNTH_SDC=$(CHAIN_SDC) SYNTH_THREADS=$(THREADS) \
		SYNTH_RTL="$(CHAIN_RTL)" SYNTH_KEEP="$(CHAIN_UNITS)" $(SYNTH_TOOL) tools/synth.tcl,$(@D)/synth.log)
else
$(CHAIN)/synth/iqc_chain.v: $(CHAIN_NETLIST_FROM)/iqc_chain.v
	$(copy_synthesis)
endif

# LAYOUT
$(CHAIN)/1_floorplan.odb: $(CHAIN)/synth/iqc_chain.v flow/chain/1_floorplan.tcl $(CHAIN_FLOW) $(CHAIN_SDC)
	$(call layout_stage,1_floorplan)

$(CHAIN)/2_pdn.odb: $(CHAIN)/1_floorplan.odb flow/chain/2_pdn.tcl $(CHAIN_FLOW) tools/hooks/pdn_checks.tcl
	$(call layout_stage,2_pdn)

$(CHAIN)/3_place.odb: $(CHAIN)/2_pdn.odb flow/chain/3_place.tcl flow/chain/spares.tcl flow/chain/scan_stitch.tcl $(CHAIN_FLOW) tools/hooks/place.tcl tools/hooks/place_checks.tcl
	$(call layout_stage,3_place)

$(CHAIN)/3_place.def: $(CHAIN)/3_place.odb

$(CHAIN)/3_place.v: $(CHAIN)/3_place.odb

$(CHAIN)/4_cts.odb: $(CHAIN)/3_place.odb flow/chain/4_cts.tcl $(CHAIN_FLOW) $(CHAIN_SDC) tools/hooks/corners.tcl tools/hooks/cts.tcl tools/hooks/cts_checks.tcl
	$(call layout_stage,4_cts)

$(CHAIN)/5_route.odb: $(CHAIN)/4_cts.odb flow/chain/5_route.tcl $(CHAIN_FLOW) tools/hooks/corners.tcl tools/hooks/route.tcl tools/hooks/route_checks.tcl
	$(call layout_stage,5_route)

$(CHAIN)/6_finish.odb: $(CHAIN)/5_route.odb flow/chain/6_finish.tcl $(CHAIN_FLOW) tools/hooks/corners.tcl tools/hooks/finish_checks.tcl
	$(call layout_stage,6_finish)

$(CHAIN)/6_finish.def $(CHAIN)/final/iqc_chain.def $(CHAIN)/final/iqc_chain.v $(CHAIN)/final/iqc_chain.spef: $(CHAIN)/6_finish.odb

# EQUIVALENCE
# The checker refuses a path through a link and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below.
EQUIV := $(realpath $(BUILD))/iqc_chain/equivalence
KIT_LIBS := $(shell echo 'source flow/kit.tcl; puts [concat $$libs(slow) $$macro_libs]' | tclsh)
comma := ,
space := $(subst ,, )
EQUIV_LIBS := $(subst $(space),$(comma)$(space),$(foreach lib,$(KIT_LIBS),'$(lib)'))

equivalence: $(CHAIN)/3_place.v tools/eqcheck/chain.yaml tools/eqcheck/strip_ports.py
	rm -rf $(EQUIV)
	mkdir -p $(EQUIV)/in
	$(SYNTH_TOOL) ref --top iqc_chain $(addprefix --lib ,$(KIT_LIBS)) --remove-port scan_out \
		--findings $(EQUIV)/in/ref.found -o $(EQUIV)/in/ref.v $(CHAIN_RTL) > $(EQUIV)/ref.log 2>&1
	python3 tools/eqcheck/strip_ports.py iqc_chain scan_out $(CHAIN)/3_place.v $(EQUIV)/in/net.v
	cp -r $(CHAIN)/synth/stages $(EQUIV)/in/stages
	sed "s|@LIBS@|$(EQUIV_LIBS)|" tools/eqcheck/chain.yaml > $(EQUIV)/job.yaml
	cd $(EQUIV) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || (tail -20 run.log; false)
	@tail -1 $(EQUIV)/run.log
