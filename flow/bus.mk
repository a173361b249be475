# BUS PLAN
# Every crossbar bus and both bridge directions, hop by hop between their
# register stages: routed length by layer and repeaters from the routed DEF of
# each level, and the flat setup and hold slack at SS and FF of the paths over
# each hop with both levels linked as flat-timing links them. The target reads the routed levels under
# BUS_FROM and never rebuilds them, so a missing DEF, netlist or SPEF fails.
BUS_DIR ?= $(BUILD)/bus
BUS_FROM ?= $(BUILD)
BUS_SDC ?= constraints/rio_switch.sdc
BUS_TOP_SPEF = $(BUS_FROM)/rio_switch/flow/results/asap7/rio_switch/base/6_final.spef
BUS_PARTITION_SPEF = $(BUS_FROM)/lane_group/flow/results/asap7/lane_group/base/6_final.spef
BUS_FILES = BUS_GEOMETRY=$(BUS_DIR)/geometry_top.tcl BUS_PARTITION_GEOMETRY=$(BUS_DIR)/geometry_partition.tcl \
  BUS_SLACKS="$(BUS_DIR)/slack_slow.tcl $(BUS_DIR)/slack_fast.tcl" BUS_TABLE=$(BUS_DIR)/bus_plan.txt

.PHONY: bus-plan

# $(1) level, $(2) DEF, $(3) LEFs
define bus_geometry
	BUS_PASS=geometry BUS_LEVEL=$(1) BUS_DEF=$(2) BUS_GEOMETRY=$(BUS_DIR)/geometry_$(1).tcl LEFS="$(3)" \
	  openroad -exit -no_splash -threads $(THREADS) scripts/bus_report.tcl > $(BUS_DIR)/geometry_$(1).log 2>&1 \
	  || (tail -20 $(BUS_DIR)/geometry_$(1).log; false)
	@grep -q "^BUS GEOMETRY DONE" $(BUS_DIR)/geometry_$(1).log || (echo "no geometry of $(1)"; false)
endef

# $(1) corner, $(2) libraries
define bus_timing
	BUS_PASS=timing BUS_CORNER=$(1) BUS_LIBS="$(2) $(SRAM_LIBS)" BUS_SDC=$(BUS_SDC) \
	  BUS_GEOMETRY=$(BUS_DIR)/geometry_top.tcl BUS_SLACK=$(BUS_DIR)/slack_$(1).tcl \
	  TOP_NETLIST=$(BUS_FROM)/rio_switch/final.v TOP_SPEF=$(BUS_TOP_SPEF) \
	  PARTITION_NETLIST=$(BUS_FROM)/lane_group/final.v PARTITION_SPEF=$(BUS_PARTITION_SPEF) \
	  $(call pnr_script,scripts/bus_report.tcl,$(BUS_DIR)/timing_$(1).log)
	@grep -q "^BUS TIMING DONE" $(BUS_DIR)/timing_$(1).log || (echo "no $(1) slack"; false)
endef

bus-plan:
	@mkdir -p $(BUS_DIR)
	@rm -f $(BUS_DIR)/geometry_*.tcl $(BUS_DIR)/slack_*.tcl $(BUS_DIR)/bus_plan.txt
	$(call bus_geometry,top,$(BUS_FROM)/rio_switch/final.def,$(STD_LEFS) $(BUS_FROM)/lane_group/views/lane_group.lef)
	$(call bus_geometry,partition,$(BUS_FROM)/lane_group/final.def,$(STD_LEFS) $(SRAM_LEFS))
	$(call bus_timing,slow,$(STD_SS_LIBS))
	$(call bus_timing,fast,$(STD_FF_LIBS))
	BUS_PASS=table $(BUS_FILES) tclsh scripts/bus_report.tcl
	@{ echo "bus plan of rio_switch with lane_group from $(BUS_FROM)"; echo; \
	  sha256sum $(BUS_FROM)/rio_switch/final.def $(BUS_FROM)/lane_group/final.def \
	    $(BUS_FROM)/rio_switch/final.v $(BUS_FROM)/lane_group/final.v $(BUS_TOP_SPEF) $(BUS_PARTITION_SPEF) $(BUS_SDC); \
	  echo; cat $(BUS_DIR)/bus_plan.txt; } > $(BUS_DIR)/summary.txt
	@cat $(BUS_DIR)/summary.txt
