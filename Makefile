export FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
IMAGE_STAGE ?= 3_place

empty :=
space := $(empty) $(empty)
comma := ,

include tools/tools.mk
include flow/common.mk

LEVELS := lane_group

.PHONY: help synth floorplan place cts grt route final check ci ci-flow check-floorplan-case FORCE
help:
	@echo "targets: synth floorplan place cts grt route final check ci-flow, or LEVEL-STAGE for one level"
	@echo "levels: $(LEVELS)"
	@echo "stages: synth floorplan place cts grt route final gate check equiv early image picture"

synth: $(LEVELS:%=%-synth)
floorplan: $(LEVELS:%=%-floorplan)
place: $(LEVELS:%=%-place)
cts: $(LEVELS:%=%-cts)
grt: $(LEVELS:%=%-grt)
route: $(LEVELS:%=%-route)
final: $(LEVELS:%=%-final)
check: $(LEVELS:%=%-check)

# CONTINUOUS INTEGRATION
# Synthesis and placement of the main partition, its flow checks, the
# floorplan check and an equivalence proof of the placed netlist.
ci:
	scripts/ci_steps

ci-flow: lane_group-gate lane_group-check lane_group-equiv check-floorplan-case

# The floorplan check must reject a small layout that breaks its rules.
check-floorplan-case:
	@mkdir -p $(BUILD)
	LEFS="$(STD_LEFS) $(SRAM_LEFS)" DEF_FILE=tests/cases/floorplan_bad.def CONFIG=flow/lane_group/config.mk \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_case.log 2>&1; \
	  status=$$?; grep -c "^FAIL" $(BUILD)/check_floorplan_case.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL: every port prefix on its edge" $(BUILD)/check_floorplan_case.log; then \
	    echo "check_floorplan passed a layout that breaks its rules"; exit 1; fi

# STAGES OF A LEVEL
# Each stage has a stamp of its inputs' content. The stamp is remade on every
# call but keeps its date while nothing changed, so a stage is redone only
# when the content of a script, a setting or the stage before it changes.
define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_RTL ?= $$(shell scripts/design_files designs/$(1).json)
$(1)_SDC := constraints/$(1).sdc
$(1)_LIBS := $(STD_SS_LIBS) $$($(1)_MACRO_LIBS)
$(1)_LEFS := $(STD_LEFS) $$($(1)_MACRO_LEFS)
$(1)_FLOORPLAN_HOOKS := $$(filter-out flow/$(1)/global_route.tcl,$$(sort $$(wildcard flow/$(1)/*))) flow/scripts/scan_swap.tcl flow/scripts/tapcell.tcl \
  flow/scripts/write_def.tcl flow/common.mk
$(1)_PLACE_HOOKS := flow/$(1)/config.mk flow/scripts/scan_stitch.tcl flow/scripts/write_def.tcl flow/common.mk
$(1)_CTS_HOOKS := flow/$(1)/config.mk flow/scripts/cts_prepare.tcl flow/scripts/cts_repair.tcl \
  flow/scripts/scan_reorder.tcl flow/scripts/block_clocks.tcl flow/scripts/level_constraints.tcl \
  flow/scripts/stage_report.tcl flow/scripts/write_def.tcl $$($(1)_SDC)
$(1)_GRT_HOOKS := flow/$(1)/config.mk flow/$(1)/global_route.tcl flow/scripts/level_constraints.tcl \
  flow/scripts/block_clocks.tcl flow/scripts/grt_report.tcl flow/scripts/stage_report.tcl flow/scripts/write_def.tcl $$($(1)_SDC)
$(1)_ROUTE_HOOKS := flow/$(1)/config.mk flow/scripts/write_def.tcl
$(1)_RESULTS := $$($(1)_DIR)/flow/results/asap7/$(1)/base
$(1)_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$$($(1)_DIR)/flow FLOW_VARIANT=base \
  PROJECT_DIR=$(CURDIR) LEVEL_DIR=$(CURDIR)/$$($(1)_DIR) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)" $(PNR_FLOW_ARGS) $$($(1)_FLOW_ARGS)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-gate $(1)-check $(1)-equiv \
  $(1)-early $(1)-image $(1)-picture

# SYNTHESIS
$(1)-synth: $$($(1)_DIR)/synth/synth.v

$$($(1)_DIR)/stamps/synth: FORCE
	@scripts/stamp $$@ $$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl flow/common.mk -- $(SYNTH_EXE) $$($(1)_LIBS)

$$($(1)_DIR)/synth/synth.v: $$($(1)_DIR)/stamps/synth
	$$(call synthesize,$(1),$$($(1)_DIR)/synth,$$($(1)_LIBS),$$($(1)_LEFS),$$($(1)_RTL))

# FLOORPLAN
# The flow starts from the synthesized netlist and the project's SDC.
$(1)-floorplan: $$($(1)_DIR)/2_floorplan.def

$$($(1)_DIR)/stamps/floorplan: $$($(1)_DIR)/synth/synth.v FORCE
	@scripts/stamp $$@ $$($(1)_DIR)/synth/synth.v $$($(1)_SDC) $$($(1)_FLOORPLAN_HOOKS) -- $(PNR_EXE)

$$($(1)_DIR)/2_floorplan.def: $$($(1)_DIR)/stamps/floorplan
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_DIR)/synth/synth.v $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_FLOW) do-1_synth do-floorplan
	DB_IN=$$($(1)_RESULTS)/2_floorplan.odb DEF_OUT=$$@ \
	  $$(call pnr_script,flow/scripts/write_def.tcl,$$($(1)_DIR)/2_floorplan_def.log)

# PLACEMENT
# Global placement is timing driven. Scan chains are stitched after it, then
# the design is repaired and legalized.
$(1)-place: $$($(1)_DIR)/3_place.def

$$($(1)_DIR)/stamps/place: $$($(1)_DIR)/2_floorplan.def FORCE
	@scripts/stamp $$@ $$($(1)_RESULTS)/2_floorplan.odb $$($(1)_PLACE_HOOKS) -- $(PNR_EXE)

$$($(1)_DIR)/3_place.def: $$($(1)_DIR)/stamps/place
	$$($(1)_FLOW) do-place
	DB_IN=$$($(1)_RESULTS)/3_place.odb DEF_OUT=$$@ NETLIST_OUT=$$($(1)_DIR)/3_place.v \
	  $$(call pnr_script,flow/scripts/write_def.tcl,$$($(1)_DIR)/3_place_def.log)

# CLOCK TREE
# The tree is built, the SDC read again behind it, and setup and hold are
# repaired with the clock propagated.
$(1)-cts: $$($(1)_DIR)/4_cts.def

$$($(1)_DIR)/stamps/cts: $$($(1)_DIR)/3_place.def FORCE
	@scripts/stamp $$@ $$($(1)_RESULTS)/3_place.odb $$($(1)_CTS_HOOKS) -- $(PNR_EXE)

$$($(1)_DIR)/4_cts.def: $$($(1)_DIR)/stamps/cts
	$$($(1)_FLOW) do-cts
	DB_IN=$$($(1)_RESULTS)/4_cts.odb DEF_OUT=$$@ NETLIST_OUT=$$($(1)_DIR)/4_cts.v \
	  $$(call pnr_script,flow/scripts/write_def.tcl,$$($(1)_DIR)/4_cts_def.log)
	@grep -A1 -E "^== (setup|hold)" $$($(1)_DIR)/flow/reports/asap7/$(1)/base/4_cts_timing.rpt | grep -v "^--"

# GLOBAL ROUTE
# Global route, then repair on its parasitics estimate. Overflow stands in
# the stage's log and congestion report, timing in 5_1_grt_timing.rpt.
$(1)-grt: $$($(1)_DIR)/5_1_grt.def

$$($(1)_DIR)/stamps/grt: $$($(1)_DIR)/4_cts.def FORCE
	@scripts/stamp $$@ $$($(1)_RESULTS)/4_cts.odb $$($(1)_GRT_HOOKS) -- $(PNR_EXE)

$$($(1)_DIR)/5_1_grt.def: $$($(1)_DIR)/stamps/grt
	$$($(1)_FLOW) do-5_1_grt
	DB_IN=$$($(1)_RESULTS)/5_1_grt.odb DEF_OUT=$$@ NETLIST_OUT=$$($(1)_DIR)/5_1_grt.v \
	  $$(call pnr_script,flow/scripts/write_def.tcl,$$($(1)_DIR)/5_1_grt_def.log)
	@grep -A1 -E "^== (setup|hold)" $$($(1)_DIR)/flow/reports/asap7/$(1)/base/5_1_grt_timing.rpt | grep -v "^--"

# DETAILED ROUTE
# Detailed routing, then filler cells in every free site.
$(1)-route: $$($(1)_DIR)/5_route.def

$$($(1)_DIR)/stamps/route: $$($(1)_DIR)/5_1_grt.def FORCE
	@scripts/stamp $$@ $$($(1)_RESULTS)/5_1_grt.odb $$($(1)_ROUTE_HOOKS) -- $(PNR_EXE)

$$($(1)_DIR)/5_route.def: $$($(1)_DIR)/stamps/route
	$$($(1)_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	DB_IN=$$($(1)_RESULTS)/5_route.odb DEF_OUT=$$@ NETLIST_OUT=$$($(1)_DIR)/5_route.v \
	  $$(call pnr_script,flow/scripts/write_def.tcl,$$($(1)_DIR)/5_route_def.log)
	@grep -E "DRT-0198|Total wire length =|Total number of vias" $$($(1)_DIR)/flow/logs/asap7/$(1)/base/5_2_route.log | tail -3

# FINAL DATABASE AND GDS
# The final report extracts the routed level (6_final.spef). The GDS merges
# the cells' and blocks' layouts, and the kit's SRAMs stay empty boxes.
$(1)-final: $$($(1)_DIR)/final.gds

$$($(1)_DIR)/final.gds: $$($(1)_DIR)/5_route.def
	$$($(1)_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $$($(1)_RESULTS)/6_final.def $$($(1)_DIR)/final.def
	cp $$($(1)_RESULTS)/6_final.v $$($(1)_DIR)/final.v
	cp $$($(1)_RESULTS)/6_final.gds $$@

# FLOW CHECKS
# Unconstrained endpoints, constraints that match nothing, illegal macros and
# unconnected supplies fail the level.
$(1)-gate: $$($(1)_DIR)/3_place.def
	DB_IN=$$($(1)_RESULTS)/3_place.odb LIB_FILES="$$($(1)_LIBS)" SDC_FILE=$$($(1)_SDC) KIT_DIR=$(KIT_DIR) \
	  $$(call pnr_script,flow/scripts/check_stage.tcl,$$($(1)_DIR)/gate.log)
	@tail -3 $$($(1)_DIR)/gate.log

# FLOORPLAN AND SCAN TARGETS
$(1)-check: $$($(1)_DIR)/3_place.def
	LEFS="$$($(1)_LEFS)" DEF_FILE=$$($(1)_DIR)/3_place.def CONFIG=flow/$(1)/config.mk \
	  openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl \
	  > $$($(1)_DIR)/check_floorplan.log 2>&1 || (cat $$($(1)_DIR)/check_floorplan.log; false)
	@grep -E "^(PASS|FAIL)" $$($(1)_DIR)/check_floorplan.log
	scripts/vt_share $$($(1)_DIR)/synth/synth.v $$($(1)_DIR)/3_place.def

# EQUIVALENCE OF THE PLACED NETLIST
$(1)-equiv: $$($(1)_DIR)/3_place.def
	$$(call equivalence,$(1),$$($(1)_DIR)/equiv,$$($(1)_LIBS),$$(addprefix $$($(1)_DIR)/synth/sources/,$$(notdir $$($(1)_RTL))),$$($(1)_DIR)/3_place.v,$$($(1)_DIR)/synth/stages)

# EARLY SIGN-OFF
# Constraints, exceptions and taps of the placed level, in every mode.
$(1)-early: $$($(1)_DIR)/3_place.def
	signoff run signoff/$(1).toml --early $$($(1)_DIR)/3_place.def

# PICTURE
# Of the placement, or of the stage named by IMAGE_STAGE (4_cts, 5_1_grt).
$(1)-image: $$($(1)_DIR)/$$(IMAGE_STAGE).def
	LEFS="$$($(1)_LEFS)" DEF_FILE=$$($(1)_DIR)/$$(IMAGE_STAGE).def IMAGE=$(CURDIR)/$$($(1)_DIR)/$$(IMAGE_STAGE).png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_image.tcl \
	  > $$($(1)_DIR)/image.log 2>&1 || (tail -20 $$($(1)_DIR)/image.log; false)

# DOCUMENT PICTURE
# The routed level, about 600 pixels wide, for doc/images.
$(1)-picture: $$($(1)_DIR)/final.gds
	mkdir -p doc/images
	LEFS="$$($(1)_LEFS)" DEF_FILE=$$($(1)_DIR)/final.def IMAGE=$(CURDIR)/doc/images/$(1).png IMAGE_PIXELS=600 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_image.tcl \
	  > $$($(1)_DIR)/picture.log 2>&1 || (tail -20 $$($(1)_DIR)/picture.log; false)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

include flow/top_level.mk
include flow/measure.mk
include flow/scan.mk
include flow/flat.mk
include flow/bus.mk

# The top is judged early on its synthesized netlist, which CI does not place.
# Sign-off reads the partition's views of every corner.
.PHONY: rio_switch-early-synth
rio_switch-early-synth: $(BUILD)/rio_switch/synth/synth.v lane_group-views
	signoff run signoff/rio_switch.toml --early $(BUILD)/rio_switch/synth/synth.v

# FOUR-STATE SIMULATION
# The reset run in four states: every control output must be known once the
# reset has acted, and the bench checks that.
.PHONY: sim-four-state
sim-four-state:
	$(call four_state_sim,+test=reset,$(BUILD)/sim/four_state_reset.log)
	@grep -E "BENCH (PASS|FAIL)" $(BUILD)/sim/four_state_reset.log
include flow/handoff.mk
