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

# CLOCK GATE ENABLES
# Setup slack at SS and hold slack at FF on the enable pin of every clock
# gate of each level, in both modes, on its placed (3_place) or routed
# (6_final) database under GATES_FROM. Each gate is marked new or kept
# against the level's reference netlist of the release before. The levels
# are never rebuilt, so a missing database, SPEF, view or reference fails.
GATES_FROM ?= $(BUILD)
GATES_STAGE ?= 3_place
GATES_LEVELS ?= lane_group rio_switch
GATES_REFERENCE_lane_group ?=
GATES_REFERENCE_rio_switch ?=
gates_results = $(GATES_FROM)/$(1)/flow/results/asap7/$(1)/base
gates_spef = $(if $(filter 6_final,$(GATES_STAGE)),$(call gates_results,$(1))/6_final.spef)
gates_clock = $(if $(filter 6_final,$(GATES_STAGE)),propagated,ideal)
gates_name = $(GROUPS_DIR)/gate_enables_$(1)_$(GATES_STAGE)

# The top reads the partition's view of the same corner in both modes, as
# sign-off does.
# $(1) level, $(2) mode, $(3) corner
gates_view = $(if $(filter rio_switch,$(1)),$(GATES_FROM)/lane_group/views/lane_group_$(3).lib)
gates_libs = $(if $(filter slow,$(3)),$(STD_SS_LIBS),$(STD_FF_LIBS)) \
  $(if $(filter lane_group,$(1)),$(SRAM_LIBS),$(call gates_view,$(1),$(2),$(3)))

.PHONY: gate-enables gate-enables-bad-case

# $(1) level, $(2) mode, $(3) corner
define gate_enables_session
	GATES_MODE=$(2) GATES_CORNER=$(3) GATES_LIBS="$(call gates_libs,$(1),$(2),$(3))" \
	  GATES_DB=$(call gates_results,$(1))/$(GATES_STAGE).odb GATES_SPEF="$(call gates_spef,$(1))" \
	  GATES_CLOCK=$(gates_clock) GATES_SDC=constraints/$(1).sdc GATES_OUT=$(call gates_name,$(1))_$(2)_$(3).tsv \
	  $(call pnr_script,scripts/gate_enables.tcl,$(call gates_name,$(1))_$(2)_$(3).log)
	@grep -E "^(worst slack|gates)" $(call gates_name,$(1))_$(2)_$(3).log

endef

# $(1) level
define gate_enables_level
	@test -n "$(GATES_REFERENCE_$(1))" || (echo "GATES_REFERENCE_$(1) names no reference netlist"; false)
	@for file in $(call gates_results,$(1))/$(GATES_STAGE).odb $(call gates_spef,$(1)) \
	  $(foreach mode,func shift,$(foreach corner,slow fast,$(call gates_view,$(1),$(mode),$(corner)))) \
	  $(GATES_FROM)/$(1)/synth/synth.v $(GATES_REFERENCE_$(1)); do \
	  test -f $$file || { echo "missing $$file"; exit 1; }; \
	done
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call gate_enables_session,$(1),$(mode),$(corner))))
	python3 scripts/gate_enables.py $(foreach mode,func shift,$(foreach corner,slow fast,$(call gates_name,$(1))_$(mode)_$(corner).tsv)) \
	  --netlist $(GATES_FROM)/$(1)/synth/synth.v --reference $(GATES_REFERENCE_$(1)) --table $(call gates_name,$(1)).tsv

endef

gate-enables:
	$(if $(filter 3_place 6_final,$(GATES_STAGE)),,$(error GATES_STAGE is $(GATES_STAGE), not 3_place or 6_final))
	@mkdir -p $(GROUPS_DIR)
	$(foreach level,$(GATES_LEVELS),$(call gate_enables_level,$(level)))

# BAD CASES OF THE JOIN
# Three gates of a small netlist. One case lacks a row, the other has a
# gate without its enable pin, and each must fail on its own fault alone.
# $(1) case, $(2) fault
define gate_enables_rejects
	@mkdir -p $(GROUPS_DIR)
	@log=$(GROUPS_DIR)/$(1).log; \
	if python3 scripts/gate_enables.py tests/cases/$(1).tsv --netlist tests/cases/gate_enables_netlist.v \
	  --reference tests/cases/gate_enables_netlist.v --table $(GROUPS_DIR)/$(1)_joined.tsv > $$log 2>&1; then \
	  cat $$log; echo "$(1): the join passed a bad case"; exit 1; \
	fi; \
	grep "^FAIL" $$log; \
	if ! grep -qxF "FAIL $(2)" $$log || grep "^FAIL" $$log | grep -qvxF "FAIL $(2)"; then \
	  echo "$(1): the join did not fail on \"$(2)\" alone (log $$log)"; exit 1; \
	fi; \
	echo "$(1): rejected, $(2)"
endef

gate-enables-bad-case:
	$(call gate_enables_rejects,gate_enables_missing_row,u_store.g_word[1].u_gate.u_icg has no shift hold row)
	$(call gate_enables_rejects,gate_enables_missing_pin,u_store.g_word[2].u_gate.u_icg has no enable pin in func setup)
