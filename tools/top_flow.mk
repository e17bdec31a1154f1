# TOP LAYOUT
# Runs a top script with the top's hooks: $(call top_layout,SCRIPT,LOG,STAGE,SETTINGS).
# With a stage name the run keeps a record, and the step fails when a check
# that the stage's hook names fails. SETTINGS go into the environment.
define top_layout
	$(call logged,$(TOP_ENV) $(4) FLOW_HOOKS=tools/top_hooks $(LAYOUT_TOOL) $(if $(3),--run-record $(TOP)/logs/$(3).json) -exit $(1),$(2))
endef
