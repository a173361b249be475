# REGISTER GROUPS
# Flops that hold through a multiplexer, grouped by the multiplexer's enable,
# and the clock gates with their flops, from each level's synthesized
# netlist. The enable pins are timed on the routed level with its extracted
# parasitics, in the functional mode at SS. The levels are read from
# GROUPS_FROM and never rebuilt, so a missing netlist, database or SPEF fails.
GROUPS_DIR ?= $(BUILD)/groups
GROUPS_FROM ?= $(BUILD)
GROUPS_PARTITION_LIB = $(GROUPS_FROM)/lane_group/views/lane_group_slow.lib
groups_results = $(GROUPS_FROM)/$(1)/flow/results/asap7/$(1)/base
groups_libs = $(STD_SS_LIBS) $(SRAM_LIBS) $(if $(filter rio_switch,$(1)),$(GROUPS_PARTITION_LIB))

.PHONY: register-groups cell-kinds

# $(1) level
define register_groups_level
	@mkdir -p $(GROUPS_DIR)
	python3 scripts/register_groups.py $(GROUPS_FROM)/$(1)/synth/synth.v --top $(1) \
	  --routed $(GROUPS_FROM)/$(1)/final.v $(foreach lib,$(call groups_libs,$(1)),--lib $(lib)) \
	  --pins $(GROUPS_DIR)/$(1).pins --members $(GROUPS_DIR)/$(1)_members.tsv
	SLACK_LIBS="$(call groups_libs,$(1))" DB_IN=$(call groups_results,$(1))/6_final.odb SLACK_MODE=func \
	  SLACK_SDC=constraints/$(1).sdc SLACK_SPEF=$(call groups_results,$(1))/6_final.spef \
	  SLACK_PINS=$(GROUPS_DIR)/$(1).pins SLACK_OUT=$(GROUPS_DIR)/$(1)_slack.tsv \
	  $(call pnr_script,scripts/pin_slack.tcl,$(GROUPS_DIR)/$(1)_slack.log)
	@grep -E "^(worst slack|annotation|pins timed)" $(GROUPS_DIR)/$(1)_slack.log
	python3 scripts/register_groups.py $(GROUPS_FROM)/$(1)/synth/synth.v --top $(1) \
	  --routed $(GROUPS_FROM)/$(1)/final.v $(foreach lib,$(call groups_libs,$(1)),--lib $(lib)) \
	  --slack $(GROUPS_DIR)/$(1)_slack.tsv --table $(GROUPS_DIR)/groups_$(1).tsv
endef

register-groups:
	$(call register_groups_level,lane_group)
	$(call register_groups_level,rio_switch)
