# TOP LEVEL
# rio_switch takes lane_group as a hardened block: its abstract and one timing
# view a corner and mode come from the partition's database at PARTITION_STAGE.
# The final database brings its extracted parasitics and its GDS.
LEVELS += rio_switch

STD_FF_LIBS := $(subst _SS_,_FF_,$(STD_SS_LIBS))
STD_TT_LIBS := $(subst _SS_,_TT_,$(STD_SS_LIBS))
PARTITION_STAGE ?= 6_final
PARTITION_VIEWS := $(abspath $(BUILD)/lane_group/views)
PARTITION_DB = $(lane_group_RESULTS)/$(PARTITION_STAGE).odb
PARTITION_CLOCK = $(if $(filter 1_% 2_% 3_%,$(PARTITION_STAGE)),ideal,propagated)
PARTITION_SPEF = $(if $(filter 6_final,$(PARTITION_STAGE)),$(lane_group_RESULTS)/6_final.spef)
PARTITION_DONE = $(if $(filter 6_final,$(PARTITION_STAGE)),$(lane_group_DIR)/final.gds,$(lane_group_DIR)/$(PARTITION_STAGE).def)

rio_switch_RTL := rtl/reset_pipe.sv rtl/clock_gate.sv rtl/width_capture.sv rtl/bus_station.sv \
  rtl/output_allocator.sv rtl/crossbar.sv rtl/crc16.sv rtl/maintenance_registers.sv \
  rtl/maintenance_unit.sv rtl/rio_switch.sv
rio_switch_MACRO_LIBS := $(PARTITION_VIEWS)/lane_group_slow.lib
rio_switch_MACRO_LEFS := $(PARTITION_VIEWS)/lane_group.lef
rio_switch_FLOW_ARGS := PARTITION_VIEWS=$(PARTITION_VIEWS) PARTITION_GDS=$(abspath $(lane_group_DIR)/final.gds)

$(eval $(call level_rules,rio_switch))
rio_switch_GRT_HOOKS += $(GRT_TOOL_TCL)
rio_switch_ROUTE_HOOKS += flow/rio_switch/detail_route.tcl flow/scripts/block_clocks.tcl \
  flow/scripts/level_constraints.tcl $(rio_switch_SDC) $(ECO_TOOL_TCL)

# PARTITION VIEWS
# One session a corner. The SDC loses its set_driving_cell lines, which
# would count the input driver into every arc of the view. The views hold
# scan_en at 0, and the top's flow and sign-off read them in both modes,
# since a block's views carry no mode. Shift paths across the partition's
# pins are timed flat (make flat-timing). Sign-off reads the typical view
# for power.
.PHONY: lane_group-views
lane_group-views: $(PARTITION_VIEWS)/lane_group_slow.lib $(PARTITION_VIEWS)/lane_group_fast.lib \
  $(PARTITION_VIEWS)/lane_group_typical.lib

$(PARTITION_VIEWS)/stamp: $(PARTITION_DONE) FORCE
	@scripts/stamp $@ $(PARTITION_DB) $(PARTITION_SPEF) constraints/lane_group.sdc \
	  flow/rio_switch/partition_views.tcl -- $(PARTITION_CLOCK)

# $(1) mode, $(2) corner, $(3) libraries, $(4) view
define partition_view
	DB_IN=$(PARTITION_DB) VIEW_SPEF=$(PARTITION_SPEF) VIEW_CLOCK=$(PARTITION_CLOCK) VIEW_MODE=$(1) VIEW_CORNER=$(2) \
	  VIEW_LIBS="$(3) $(lane_group_MACRO_LIBS)" \
	  VIEW_SDC=$(PARTITION_VIEWS)/lane_group_views.sdc VIEWS_DIR=$(PARTITION_VIEWS) \
	  $(call pnr_script,flow/rio_switch/partition_views.tcl,$(PARTITION_VIEWS)/$(4).log)
endef

$(PARTITION_VIEWS)/lane_group_views.sdc: $(PARTITION_VIEWS)/stamp
	grep -v set_driving_cell constraints/lane_group.sdc > $@

$(PARTITION_VIEWS)/lane_group_slow.lib $(PARTITION_VIEWS)/lane_group.lef: $(PARTITION_VIEWS)/lane_group_views.sdc
	$(call partition_view,func,slow,$(STD_SS_LIBS),lane_group_slow)

$(PARTITION_VIEWS)/lane_group_fast.lib: $(PARTITION_VIEWS)/lane_group_views.sdc
	$(call partition_view,func,fast,$(STD_FF_LIBS),lane_group_fast)

$(PARTITION_VIEWS)/lane_group_typical.lib: $(PARTITION_VIEWS)/lane_group_views.sdc
	$(call partition_view,func,typical,$(STD_TT_LIBS),lane_group_typical)

# The top's synthesis and floorplan read the views.
$(BUILD)/rio_switch/synth/synth.v: $(PARTITION_VIEWS)/lane_group_slow.lib
$(BUILD)/rio_switch/2_floorplan.def: $(PARTITION_VIEWS)/lane_group_fast.lib

# POWER SOURCES
# Feed points for sign-off where the chip's M8 straps cross the top's M7 straps.
.PHONY: rio_switch-power
# The committed signoff/rio_switch_power.toml is made by this target.
rio_switch-power: $(BUILD)/rio_switch/3_place.def scripts/top_power_sources.py
	python3 scripts/top_power_sources.py $(BUILD)/rio_switch/3_place.def signoff/rio_switch_power.toml

# SPINE CONGESTION
# Global route of the placed top and the nets that cross each column cut.
.PHONY: rio_switch-congestion
rio_switch-congestion: $(BUILD)/rio_switch/3_place.def
	mkdir -p $(BUILD)/rio_switch/congestion
	DB_IN=$(rio_switch_RESULTS)/3_place.odb REPORT_DIR=$(BUILD)/rio_switch/congestion \
	  $(call pnr_script,flow/rio_switch/congestion.tcl,$(BUILD)/rio_switch/congestion/global_route.log)
	@cat $(BUILD)/rio_switch/congestion/spine_cuts.rpt

# PLACEMENT LEGALITY WITH GAPS BETWEEN ROWS
# Stands in for the sign-off command's own placement check at the top, which
# stops on rows that leave gaps in y. The case must be refused.
.PHONY: rio_switch-placement-check placement-gap-case
rio_switch-placement-check: $(BUILD)/rio_switch/final.def
	LEFS="$(rio_switch_LEFS)" DEF_FILE=$< openroad -exit -no_splash -threads $(THREADS) \
	  scripts/check_placement_gaps.tcl > $(BUILD)/rio_switch/placement_check.log 2>&1 || \
	  (tail -20 $(BUILD)/rio_switch/placement_check.log; false)
	@grep -E "^(PASS|FAIL)" $(BUILD)/rio_switch/placement_check.log

placement-gap-case:
	@mkdir -p $(BUILD)
	@if LEFS="$(STD_LEFS)" DEF_FILE=tests/cases/placement_gap_rows_overlap.def openroad -exit -no_splash \
	  scripts/check_placement_gaps.tcl > $(BUILD)/placement_gap_case.log 2>&1 || \
	  ! grep -q "^FAIL: placement is not legal" $(BUILD)/placement_gap_case.log; then \
	  tail -5 $(BUILD)/placement_gap_case.log; echo "the placement check took an overlap"; exit 1; fi
	@grep "^FAIL" $(BUILD)/placement_gap_case.log

# TOP IR DROP AT THE PARTITIONS' PINS
# Stands in for the sign-off command's IR check at the top, which draws each
# partition's current at the middle of its supply pins. Here the current of
# the partition's own sign-off run (runs/signoff.csv) is spread along its M6
# pins, and the top's M7 straps take it to the chip's feed points. The case
# with one strap a net must fail.
PARTITION_MW = $(shell awk -F, '$$1 == "lane_group" && $$2 == "power_mw" { print $$3 }' runs/signoff.csv)

.PHONY: rio_switch-ir-partitions top-ir-sparse-case
rio_switch-ir-partitions: $(BUILD)/rio_switch/final.def
	@test -n "$(PARTITION_MW)" || (echo "no partition power in runs/signoff.csv"; false)
	python3 scripts/top_ir_partitions.py $< $(PARTITION_VIEWS)/lane_group.lef signoff/rio_switch_power.toml \
	  --partition-mw $(PARTITION_MW)

top-ir-sparse-case:
	@mkdir -p $(BUILD)
	@if python3 scripts/top_ir_partitions.py tests/cases/top_ir_sparse.def tests/cases/top_ir_partition.lef \
	  tests/cases/top_ir_sparse_sources.toml --partition-mw 20 > $(BUILD)/top_ir_sparse.log 2>&1 || \
	  ! grep -qx "TOP IR FAIL" $(BUILD)/top_ir_sparse.log; then \
	  cat $(BUILD)/top_ir_sparse.log; echo "the top IR check passed a grid of one strap a net"; exit 1; fi
	@grep -E "worst|TOP IR" $(BUILD)/top_ir_sparse.log
