# OWN CHECKS
CHECK_DIR := $(BUILD)/checks
CHECK_CELLS := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
CHECK_CASES := tests/cases/checks
CHECK_CHAIN_SCAN := 4
CHECK_TOP_SCAN := 19
CHECK_CHAIN_PLACED := $(CHAIN)/3_place.def
CHECK_CHAIN_DEF ?= $(firstword $(wildcard $(CHAIN)/final/iqc_chain.def) $(CHECK_CHAIN_PLACED))
CHECK_TOP_DEF ?= $(firstword $(wildcard $(TOP)/final/iqc_top.def) $(TOP)/3_place.def)
CHECK_ABSTRACT ?= $(CHAIN)/views/iqc_chain.lef
SIGNOFF_CHAIN_OUT ?= $(BUILD)/signoff/iqc_chain
SIGNOFF_TOP_OUT ?= $(BUILD)/signoff/iqc_top
CHECK_MODELS := --model tb/models/fakeram7_128x64.sv --model tb/models/fakeram_256x64.sv

include tools/checks.mk

.PHONY: checks checks-chain checks-top xprop scan-chain scan-top slvt-chain slvt-top utilization \
	channels spares-chain spares-top m6-bands flat-timing checks-selftest xprop-selftest

checks: xprop checks-chain checks-top flat-timing
checks-chain: scan-chain slvt-chain utilization spares-chain m6-bands
checks-top: scan-top slvt-top channels spares-top

# PARTITION
scan-chain:
	python3 checks/scan_shift.py $(CHECK_CHAIN_DEF) $(CHECK_CHAIN_SCAN) $(CHECK_MODELS) \
	  --work $(CHECK_DIR)/scan_chain --simulator "$(SCAN_SIMULATOR)"

slvt-chain:
	python3 checks/slvt_share.py $(CHECK_CHAIN_DEF)

utilization:
	python3 checks/utilization.py $(CHECK_CHAIN_PLACED) --synth $(CHAIN)/synth/iqc_chain.v

spares-chain:
	python3 checks/spares.py $(CHECK_CHAIN_DEF) --chains $(CHECK_CHAIN_SCAN)

m6-bands:
	python3 checks/m6_bands.py $(CHECK_CHAIN_DEF) --abstract $(CHECK_ABSTRACT)

# TOP
scan-top:
	python3 checks/scan_shift.py $(CHECK_TOP_DEF) $(CHECK_TOP_SCAN) \
	  --block iqc_chain=$(CHECK_CHAIN_DEF):$(CHECK_CHAIN_SCAN) --lef $(CHECK_ABSTRACT) $(CHECK_MODELS) \
	  --work $(CHECK_DIR)/scan_top --simulator "$(SCAN_SIMULATOR)"

slvt-top:
	python3 checks/slvt_share.py $(CHECK_TOP_DEF)

channels:
	python3 checks/channels.py $(CHECK_TOP_DEF) --lef $(CHECK_ABSTRACT)

spares-top:
	python3 checks/spares.py $(CHECK_TOP_DEF) --chains $(CHECK_TOP_SCAN) \
	  --block iqc_chain:$(CHECK_CHAIN_SCAN) --lef $(CHECK_ABSTRACT)

# HIERARCHY
flat-timing:
	python3 checks/flat_timing.py --top $(SIGNOFF_TOP_OUT) --block $(SIGNOFF_CHAIN_OUT) \
	  --work $(CHECK_DIR)/flat_timing

# BAD INPUTS
# Every check must fail on its bad input. The scan check gets a small netlist
# whose chain is whole but has one flop with its scan enable tied low.
define expect_fail
	@if $(1); then echo "checks-selftest: $(2) passed a bad input"; exit 1; fi
endef

checks-selftest: xprop-selftest
	$(call expect_fail,python3 checks/scan_shift.py $(CHECK_CASES)/stuck_enable.v 2 \
	  --work $(CHECK_DIR)/selftest/scan --simulator "$(SCAN_SIMULATOR)",scan_shift)
	$(call expect_fail,python3 checks/scan_shift.py $(CHECK_CASES)/two_chains.v 2 --settle-ns 0 \
	  --work $(CHECK_DIR)/selftest/scan_protocol --simulator "$(SCAN_SIMULATOR)",scan_shift)
	$(call expect_fail,python3 checks/slvt_share.py $(CHECK_CASES)/slvt_heavy.v,slvt_share)
	$(call expect_fail,python3 checks/base_xor.py $(CHECK_CASES)/base_a0.txt $(CHECK_CASES)/base_b0_moved.txt \
	  --layers $(PLATFORM)/KLayout/asap7.lyp,base_xor)
	$(call expect_fail,python3 checks/utilization.py $(CHECK_CASES)/crowded.def --synth $(CHECK_CASES)/crowded.v,utilization)
	$(call expect_fail,python3 checks/channels.py $(CHECK_CASES)/wide_spine.def \
	  --lef $(CHECK_CASES)/partition.lef,channels)
	$(call expect_fail,python3 checks/spares.py $(CHECK_CASES)/far_spares.def --chains 1,spares)
	$(call expect_fail,python3 checks/m6_bands.py $(CHECK_CASES)/band_wire.def,m6_bands)
	$(call expect_fail,python3 checks/flat_timing.py --top $(CHECK_CASES) --block $(CHECK_CASES) \
	  --work $(CHECK_DIR)/selftest/flat,flat_timing)
	@echo "checks-selftest: every check failed its bad input"

# CONTINUOUS INTEGRATION
# Every step runs, so that one failure does not hide the next, and the closing
# line counts them. The top's sign-off steps take most of the time, so they run
# beside the others, which run one after another.
CI_DIR := $(BUILD)/ci
CI_TOP_EARLY ?= $(BUILD)/iqc_top/synth/iqc_top.v
CI_LONG := ci-signoff-top
CI_SHORT := ci-signoff-chain ci-units ci-probes ci-model ci-xprop ci-place ci-floorplan \
	ci-equivalence ci-early-chain ci-early-top ci-early-chain-1200 ci-early-top-1200
CI_STEPS := $(CI_LONG) $(CI_SHORT)
CI_JOBS := 6

.PHONY: ci ci-lane $(CI_STEPS)

ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR); \
	$(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_LONG)" > $(CI_DIR)/long.log 2>&1 & long=$$!; \
	$(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_SHORT)"; \
	wait $$long; cat $(CI_DIR)/long.log; \
	passed=$$(grep -c ' passed in ' $(CI_DIR)/steps.txt); \
	failed=$$(grep -c ' FAILED in ' $(CI_DIR)/steps.txt); \
	echo "$$passed passed, $$failed failed, of $(words $(CI_STEPS)) steps"; \
	test $$failed -eq 0 -a $$passed -eq $(words $(CI_STEPS))

ci-lane:
	@for step in $(CI_LANE); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=passed; else result=FAILED; fi; \
	  echo "ci: $$step $$result in $$(($$(date +%s) - start)) s" | tee -a $(CI_DIR)/steps.txt; \
	done

ci-signoff-chain:
	signoff run signoff/iqc_chain.toml --only lock,design,bench -j 4 --out $(CI_DIR)/signoff/iqc_chain

ci-signoff-top:
	signoff run signoff/iqc_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_DIR)/signoff/iqc_top

ci-units: powerup-sources
	$(MAKE) -C tests/unit all

# The bench's runs that read nets inside the top, which the sign-off's build leaves out.
ci-probes:
	$(MAKE) -f tests/bench.mk bench-probes BENCH_BUILD=$(CI_DIR)/bench

ci-model:
	python3 model/test_model.py

ci-xprop: xprop

ci-place:
	$(MAKE) place

ci-floorplan:
	$(MAKE) check

ci-equivalence:
	$(MAKE) equivalence

ci-early-chain: $(CHECK_CHAIN_PLACED)
	signoff run signoff/iqc_chain.toml --early $(CHECK_CHAIN_PLACED) -j 4 --out $(CI_DIR)/signoff/iqc_chain.early

# CI places the partition only, so the top reads views of the placed partition.
ci-early-top:
	$(MAKE) --no-print-directory $(CHAIN_VIEWS) $(TOP)/iqc_chain.lef $(CI_TOP_EARLY) CHAIN_VIEW_STAGE=3_place
	signoff run signoff/iqc_top.toml --early $(CI_TOP_EARLY) -j 4 --out $(CI_DIR)/signoff/iqc_top.early

# The 1.2 GHz grade lays out copies of A0's netlists, which the steps above
# made, and its top's checks read the fixed RTL synthesized as A0's top. Its
# top reads views of the grade's placed partition, and takes an empty file for
# the partitions' power, which no early check reads.
ci-early-chain-1200:
	$(GRADE_MAKE) $(GRADE_CHAIN)/synth/iqc_chain.v
	signoff run signoff/iqc_chain_1200.toml --early $(GRADE_CHAIN)/synth/iqc_chain.v -j 4 \
	  --out $(CI_DIR)/signoff/iqc_chain_1200.early

ci-early-top-1200:
	$(MAKE) --no-print-directory $(POWERUP_TOP_SYNTH) CHAIN_VIEW_STAGE=3_place
	$(GRADE_MAKE) CHAIN_VIEW_STAGE=3_place $(GRADE_CHAIN)/views/iqc_chain.lef \
	  $(addprefix $(GRADE_CHAIN)/views/iqc_chain_,slow.lib fast.lib typical.lib) $(GRADE_TOP)/iqc_chain.lef
	signoff run signoff/iqc_top_1200.toml --early $(POWERUP_TOP_SYNTH) -D partition_power=/dev/null -j 4 \
	  --out $(CI_DIR)/signoff/iqc_top_1200.early
