# LAYOUT MEASURES
# Figures of the layout that sign-off does not judge. Each target reads a DEF
# that the flow has written and never starts the flow, so a missing DEF fails.
MEASURE_DIR := $(BUILD)/measure
MEASURE_TOP_DEF = $(firstword $(wildcard $(BUILD)/rio_switch/final.def) $(BUILD)/rio_switch/3_place.def)
MEASURE_CASE_LEFS = $(STD_LEFS) tests/cases/measure_partition.lef

# No utilization bar is specified, so the figures are printed only, unless
# UTILIZATION_MAX is given on the command line.
UTILIZATION_MAX ?=

.PHONY: measure measure-feedthrough measure-utilization measure-utilization-lane_group \
  measure-utilization-rio_switch measure-channels measure-vt-share measure-bad-cases

# Every measure runs and prints its figure even when one before it fails.
measure:
	@status=0; \
	for target in measure-feedthrough measure-utilization-lane_group measure-utilization-rio_switch measure-channels \
	  measure-vt-share measure-ir-split; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# $(1) script, $(2) LEFs, $(3) DEF, $(4) log, $(5) environment
define measure_run
	@mkdir -p $(dir $(4))
	@echo "$(notdir $(1)) on $(3)"
	@$(5) LEFS="$(2)" DEF_FILE=$(3) openroad -exit -no_splash -threads $(THREADS) $(1) > $(4) 2>&1; \
	  status=$$?; \
	  grep -E "^(FIGURE|FAIL|PASS|CHANNEL|SPINE|measure_|wire off)|ERROR|^Error" $(4) | tail -n 12; \
	  echo "log $(4)"; \
	  exit $$status
endef

# FEEDTHROUGH ON M5
# Every net from an outer-edge bridge port to its spine-edge partner, through
# the bridge register and any repeaters, of the routed partition: on M5 over
# the macro band, M6 in east-west jogs of 5 um at most.
measure-feedthrough:
	$(call measure_run,scripts/measure_feedthrough.tcl,$(STD_LEFS) $(SRAM_LEFS),$(BUILD)/lane_group/final.def,$(MEASURE_DIR)/feedthrough.log)

# UTILIZATION
# Cell area over the core less its blocks, after placement and at the end.
measure-utilization: measure-utilization-lane_group measure-utilization-rio_switch

measure-utilization-lane_group:
	$(call measure_run,scripts/measure_utilization.tcl,$(STD_LEFS) $(SRAM_LEFS),$(BUILD)/lane_group/3_place.def,$(MEASURE_DIR)/utilization_lane_group_3_place.log,UTILIZATION_MAX=$(UTILIZATION_MAX))
	$(call measure_run,scripts/measure_utilization.tcl,$(STD_LEFS) $(SRAM_LEFS),$(BUILD)/lane_group/final.def,$(MEASURE_DIR)/utilization_lane_group_final.log,UTILIZATION_MAX=$(UTILIZATION_MAX))

measure-utilization-rio_switch:
	$(call measure_run,scripts/measure_utilization.tcl,$(rio_switch_LEFS),$(BUILD)/rio_switch/3_place.def,$(MEASURE_DIR)/utilization_rio_switch_3_place.log,UTILIZATION_MAX=$(UTILIZATION_MAX))
	$(call measure_run,scripts/measure_utilization.tcl,$(rio_switch_LEFS),$(BUILD)/rio_switch/final.def,$(MEASURE_DIR)/utilization_rio_switch_final.log,UTILIZATION_MAX=$(UTILIZATION_MAX))

# TOP CHANNELS
# The top's final DEF where it exists, else its placement.
measure-channels:
	$(call measure_run,scripts/measure_channels.tcl,$(rio_switch_LEFS),$(MEASURE_TOP_DEF),$(MEASURE_DIR)/channels.log)

# SLVT SHARE
# Cells of each level's final layout by threshold voltage, taps and fillers
# left out.
measure-vt-share:
	scripts/vt_share $(BUILD)/lane_group/final.def $(BUILD)/rio_switch/final.def

# IR-DROP SPLIT
# Both levels' drops from their own sign-off reports, as make signoff writes
# them, summed on each rail.
IR_PARTITION_REPORT ?= $(BUILD)/signoff/lane_group/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/rio_switch/report.json

.PHONY: measure-ir-split
measure-ir-split:
	python3 scripts/measure_ir_split.py $(IR_PARTITION_REPORT) signoff/lane_group.limits.toml \
	  $(IR_TOP_REPORT) signoff/rio_switch.limits.toml

# BAD CASES
# Every measure must reject its own case under tests/cases, with the message
# named here.
# $(1) script, $(2) LEFs, $(3) DEF, $(4) log, $(5) environment, $(6) message
define measure_rejects
	@mkdir -p $(dir $(4))
	@$(5) LEFS="$(2)" DEF_FILE=$(3) openroad -exit -no_splash $(1) > $(4) 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -qF "FAIL: $(6)" $(4); then \
	    echo "$(notdir $(1)) did not reject $(3) with \"$(6)\" (exit $$status, log $(4))"; exit 1; \
	  fi; \
	  echo "$(notdir $(1)) rejects $(notdir $(3)): $$(grep -m1 -F "FAIL: $(6)" $(4) | cut -c1-150)"
endef

# $(1) partition case against the top's case, $(2) message
define ir_split_rejects
	@python3 scripts/measure_ir_split.py tests/cases/$(1) signoff/lane_group.limits.toml \
	  tests/cases/measure_ir_top.json signoff/rio_switch.limits.toml > $(MEASURE_DIR)/cases/ir_split_$(1:.json=).log 2>&1; \
	  if [ $$? -eq 0 ] || ! grep -qF "FAIL: $(2)" $(MEASURE_DIR)/cases/ir_split_$(1:.json=).log; then \
	    echo "measure_ir_split.py did not reject $(1) with measure_ir_top.json"; exit 1; \
	  fi; \
	  echo "measure_ir_split.py rejects $(1) with measure_ir_top.json: $$(grep -m1 -F 'FAIL: $(2)' $(MEASURE_DIR)/cases/ir_split_$(1:.json=).log)"
endef

measure-bad-cases:
	$(call measure_rejects,scripts/measure_feedthrough.tcl,$(STD_LEFS) $(SRAM_LEFS),tests/cases/feedthrough_bad.def,$(MEASURE_DIR)/cases/feedthrough_bad.log,,macro band not found)
	$(call measure_rejects,scripts/measure_feedthrough.tcl,$(STD_LEFS) $(SRAM_LEFS),tests/cases/feedthrough_bad.def,$(MEASURE_DIR)/cases/feedthrough_bad.log,,feedthrough net bridge_outer_out[0] has no wires)
	$(call measure_rejects,scripts/measure_feedthrough.tcl,$(STD_LEFS) $(SRAM_LEFS),tests/cases/feedthrough_bad.def,$(MEASURE_DIR)/cases/feedthrough_bad.log,,port not found)
	$(call measure_rejects,scripts/measure_feedthrough.tcl,$(STD_LEFS) $(SRAM_LEFS),tests/cases/feedthrough_bank_m6.def,$(MEASURE_DIR)/cases/feedthrough_bank_m6.log,,feedthrough net runs north-south on M6)
	$(call measure_rejects,scripts/measure_feedthrough.tcl,$(STD_LEFS) $(SRAM_LEFS),tests/cases/feedthrough_bank_m6.def,$(MEASURE_DIR)/cases/feedthrough_bank_m6.log,,feedthrough net leaves M5 over the macro band$(comma) bridge_outer_in[2])
	$(call measure_rejects,scripts/measure_feedthrough.tcl,$(STD_LEFS) $(SRAM_LEFS),tests/cases/feedthrough_bank_m6.def,$(MEASURE_DIR)/cases/feedthrough_bank_m6.log,,feedthrough net has an M6 jog over 5.0 um)
	$(call measure_rejects,scripts/measure_utilization.tcl,$(STD_LEFS),tests/cases/measure_utilization_dense.def,$(MEASURE_DIR)/cases/utilization_dense.log,UTILIZATION_MAX=0.70,utilization of lane_group at measure_utilization_dense 0.9000 is over the bar of 0.70)
	$(call measure_rejects,scripts/measure_utilization.tcl,$(MEASURE_CASE_LEFS),tests/cases/measure_utilization_covered.def,$(MEASURE_DIR)/cases/utilization_covered.log,,nothing to measure)
	$(call measure_rejects,scripts/measure_channels.tcl,$(MEASURE_CASE_LEFS),tests/cases/measure_channels_bad.def,$(MEASURE_DIR)/cases/channels_bad.log,,plain channel over 12.0 um)
	@if scripts/vt_share tests/cases/vt_share_slvt.def > $(MEASURE_DIR)/cases/vt_share_slvt.log 2>&1 || \
	  ! grep -q "^FAIL: SLVT 66.7%" $(MEASURE_DIR)/cases/vt_share_slvt.log; then \
	  echo "vt_share did not reject vt_share_slvt.def"; exit 1; fi; \
	  echo "vt_share rejects vt_share_slvt.def: $$(cat $(MEASURE_DIR)/cases/vt_share_slvt.log)"
	$(call ir_split_rejects,measure_ir_partition.json,rail VDD drops 3.100% in all)
	$(call ir_split_rejects,measure_ir_partition_over.json,rail VDD drops 1.500% at lane_group$(comma) share 1.2%)
	$(call measure_run,scripts/measure_channels.tcl,$(MEASURE_CASE_LEFS),tests/cases/measure_channels_good.def,$(MEASURE_DIR)/cases/channels_good.log)
