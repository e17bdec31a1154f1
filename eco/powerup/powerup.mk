# POWER-UP FIX
# The 1.2 GHz grade's RTL is a copy of rtl/ with this fix, and B0's takes it
# after its own patch. A0 keeps rtl/ as it shipped.
BUILD ?= build
POWERUP_SOURCES := $(BUILD)/powerup
POWERUP_PATCH := eco/powerup/rtl.patch

.PHONY: powerup-sources
powerup-sources: $(POWERUP_SOURCES)/rtl/.patched

$(POWERUP_SOURCES)/rtl/.patched: $(wildcard rtl/*) $(POWERUP_PATCH)
	$(call patched_copy,rtl,$(POWERUP_PATCH),$(POWERUP_SOURCES)/rtl)
