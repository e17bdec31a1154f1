# BUILD
BUILD := build
CHAIN := $(BUILD)/iqc_chain
RTL := rtl/iqc_pkg.sv $(filter-out rtl/iqc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHAIN_SDC := constraints/iqc_chain.sdc
CHAIN_UNITS := iqc_chain_ctrl iqc_averager iqc_fft iqc_detector iqc_smoother iqc_ratio iqc_compensator
CHAIN_FLOW := flow/kit.tcl flow/lib.tcl flow/chain/config.tcl

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place cts route finish views check test equivalence clean
all: place

# PARTITION STAGES
synth: $(CHAIN)/synth/iqc_chain.v
floorplan: $(CHAIN)/1_floorplan.odb
pdn: $(CHAIN)/2_pdn.odb
place: $(CHAIN)/3_place.odb

cts route finish views:
	@echo "$@: this stage has no script yet" >&2
	@false

# CHECKS
check: $(CHAIN)/3_place.def
	python3 flow/check_floorplan.py --config flow/chain/config.tcl --def $(CHAIN)/3_place.def

test: ci

clean:
	rm -rf $(CHAIN) $(TOP)

include tools/flow.mk
include flow/top/top.mk
include checks/checks.mk
include flow/top/top.mk
