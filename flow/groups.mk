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

.PHONY: register-groups cell-kinds group-power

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

# CELLS BY KIND
# Each unit's flops, polarity inverters, hold multiplexers, clock gates,
# macros and other logic in the synthesized netlist of each level, with the
# hold groups and clock gates that the unit holds.
cell-kinds:
	@mkdir -p $(GROUPS_DIR)
	python3 scripts/cell_kinds.py $(GROUPS_FROM)/lane_group/synth/synth.v --top lane_group \
	  $(foreach lib,$(call groups_libs,lane_group),--lib $(lib)) \
	  --table $(GROUPS_DIR)/kinds_lane_group.tsv --groups $(GROUPS_DIR)/kind_groups_lane_group.tsv
	python3 scripts/cell_kinds.py $(GROUPS_FROM)/rio_switch/synth/synth.v --top rio_switch \
	  $(foreach lib,$(call groups_libs,rio_switch),--lib $(lib)) \
	  --table $(GROUPS_DIR)/kinds_rio_switch.tsv --groups $(GROUPS_DIR)/kind_groups_rio_switch.tsv

# POWER BY UNIT AND GROUP
# Sign-off's power check writes each instance's power and the workload's
# activity under GROUPS_SIGNOFF/LEVEL. Units are summed by name and with
# the logic given to the register it feeds; groups with the share of cycles
# in which they hold.
GROUPS_SIGNOFF ?= $(BUILD)/signoff

# $(1) level
define group_power_level
	python3 scripts/group_power.py $(GROUPS_FROM)/$(1)/synth/synth.v --routed $(GROUPS_FROM)/$(1)/final.v --top $(1) \
	  $(foreach lib,$(call groups_libs,$(1)),--lib $(lib)) \
	  --instances $(GROUPS_SIGNOFF)/$(1)/power/instances.tsv --activity $(GROUPS_SIGNOFF)/$(1)/activity/activity.tcl \
	  --units $(GROUPS_DIR)/power_units_$(1).tsv --groups $(GROUPS_DIR)/power_groups_$(1).tsv
endef

group-power:
	@mkdir -p $(GROUPS_DIR)
	$(call group_power_level,lane_group)
	$(call group_power_level,rio_switch)
