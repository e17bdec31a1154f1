# METAL-ONLY ECO
# Runs an ECO script with a run record, so that the checks that its hooks name
# decide the step: $(call eco_layout,SCRIPT,BUILD,HOOKS,SETTINGS). The script
# times the A0 extraction before it rewires, and each new pin on an extracted
# net is then reported as STA-3192 until the net is routed and extracted again.
define eco_layout
	$(call logged,$(4) FLOW_BUILD=$(2) FLOW_HOOKS=$(3) $(LAYOUT_TOOL) --no-guess --allow STA-3192 --run-record $(2)/logs/eco.json \
		-exit $(1),$(2)/logs/eco.log)
endef
