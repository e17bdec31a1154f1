# B0 SOURCES
# The B0 RTL is a copy of rtl/ with the patch of eco/b0 and then the power-up
# fix of eco/powerup. The bench is a copy of tb/ with the patch of eco/b0, and
# the B0 cases come from the reference model with the B0 floor.
BUILD ?= build
B0_SOURCES := $(BUILD)/b0
B0_MODEL := model/gen_cases.py $(wildcard model/iqc_model/*.py)

.PHONY: b0-sources
b0-sources: $(B0_SOURCES)/rtl/.patched $(B0_SOURCES)/tb/.patched $(B0_SOURCES)/tests/cases/.generated

# A hunk that does not apply exactly fails the rule, so that a change of the
# A0 sources under a patch is seen instead of merged with fuzz. The patches
# apply in the order given.
# $(call patched_copy,SOURCE,PATCHES,TARGET)
define patched_copy
	rm -rf $(3) $(3).new
	mkdir -p $(dir $(3))
	cp -r $(1) $(3).new
	$(foreach patch,$(2),patch -s -p2 -F0 -N -r - --no-backup-if-mismatch -d $(3).new < $(patch) &&) true
	mv $(3).new $(3)
	touch $(3)/.patched
endef

$(B0_SOURCES)/rtl/.patched: $(wildcard rtl/*) eco/b0/rtl.patch eco/powerup/rtl.patch
	$(call patched_copy,rtl,eco/b0/rtl.patch eco/powerup/rtl.patch,$(B0_SOURCES)/rtl)

# The bench reads its cases from build/b0/tests/cases, or from the B0 folder
# of another BUILD.
$(B0_SOURCES)/tb/.patched: $(wildcard tb/*.sv tb/models/*) eco/b0/tb.patch
	$(call patched_copy,tb,eco/b0/tb.patch,$(B0_SOURCES)/tb)
	sed -i 's|"build/b0/tests/cases"|"$(B0_SOURCES)/tests/cases"|' $(B0_SOURCES)/tb/iqc_tb.sv

$(B0_SOURCES)/tests/cases/.generated: $(B0_MODEL)
	rm -rf $(B0_SOURCES)/tests/cases $(B0_SOURCES)/tests/cases.new
	mkdir -p $(B0_SOURCES)/tests
	python3 model/gen_cases.py --revision b0 --out $(B0_SOURCES)/tests/cases.new
	mv $(B0_SOURCES)/tests/cases.new $(B0_SOURCES)/tests/cases
	touch $@
