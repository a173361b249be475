export FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
IMAGE_STAGE ?= 3_place

empty :=
space := $(empty) $(empty)
comma := ,

include tools/tools.mk
include flow/common.mk

LEVELS := lane_group

.PHONY: help synth floorplan place cts grt route final check ci ci-flow check-floorplan-case dont-use-bad-case \
  partition-outline partition-outline-bad-case FORCE
help:
	@echo "targets: synth floorplan place cts grt route final check ci-flow, or LEVEL-STAGE for one level"
	@echo "levels: $(LEVELS)"
	@echo "stages: synth floorplan place cts grt route final gate check dont-use equiv early image picture"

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

ci-flow: lane_group-gate lane_group-check lane_group-equiv check-floorplan-case dont-use-bad-case

# PARTITION OUTLINE
# The outline and the top's channel follow the synthesized netlist's area
# at 53% starting utilization; the floorplan settings must agree.
OUTLINE_ARGS := --config flow/lane_group/config.mk --top-config flow/rio_switch/config.mk

partition-outline: $(BUILD)/lane_group/synth/synth.v
	python3 scripts/partition_outline.py $(BUILD)/lane_group/synth/synth.log $(OUTLINE_ARGS)

# A netlist 3% larger than the release's must move the outline.
partition-outline-bad-case:
	@mkdir -p $(BUILD)
	@python3 scripts/partition_outline.py tests/cases/outline_synth.log $(OUTLINE_ARGS) > $(BUILD)/outline_case.log 2>&1; \
	  status=$$?; cat $(BUILD)/outline_case.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL flow/lane_group/config.mk: DIE_AREA" $(BUILD)/outline_case.log; then \
	    echo "partition_outline.py passed an outline that does not follow the netlist"; exit 1; fi

# INGRESS ADAPTER SIZES
# The words that an adapter can hold behind a falling ready, against its size.
# A 2x port that staging drains two words every other cycle needs more.
.PHONY: adapter-sizes adapter-sizes-bad-case
adapter-sizes:
	python3 scripts/adapter_sizes.py

adapter-sizes-bad-case:
	@if python3 scripts/adapter_sizes.py --drain 2x=20; then \
	  echo "adapter_sizes.py passed adapters too small for their drain"; exit 1; fi

# The floorplan check must reject a small layout that breaks its rules.
check-floorplan-case:
	@mkdir -p $(BUILD)
	LEFS="$(STD_LEFS) $(SRAM_LEFS)" DEF_FILE=tests/cases/floorplan_bad.def CONFIG=flow/lane_group/config.mk \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_case.log 2>&1; \
	  status=$$?; grep -c "^FAIL" $(BUILD)/check_floorplan_case.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL: every port prefix on its edge" $(BUILD)/check_floorplan_case.log \
	    || ! grep -q "^FAIL: no supply via within 40 nm of a macro's signal pins (1 of 1 vias" $(BUILD)/check_floorplan_case.log; then \
	    echo "check_floorplan passed a layout that breaks its rules"; exit 1; fi

# The dont-use check must reject a netlist that holds one HB1xp67 delay cell
# beside a scan flop and a clock gate, and name that cell alone.
dont-use-bad-case:
	@mkdir -p $(BUILD)
	@log=$(BUILD)/dont_use_bad_case.log; \
	if DONT_USE_CELLS="$(DONT_USE_CELLS)" python3 scripts/check_dont_use.py --synth tests/cases/dont_use_synth.v \
	  tests/cases/dont_use_hold_cell.v > $$log 2>&1; then \
	  cat $$log; echo "the dont-use check took a netlist with an HB1xp67"; exit 1; \
	fi; \
	cat $$log; \
	if ! grep -q "^FAIL: HB1xp67_ASAP7_75t_R " $$log || grep "^FAIL: " $$log | grep -Eq "SDFH|ICG"; then \
	  echo "the dont-use check did not name the HB1xp67 alone"; exit 1; \
	fi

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
$(1)_FLOORPLAN_HOOKS := $$(filter-out flow/$(1)/global_route% flow/$(1)/detail_route%,$$(sort $$(wildcard flow/$(1)/*))) flow/scripts/scan_swap.tcl flow/scripts/tapcell.tcl \
  flow/scripts/dont_use.tcl flow/scripts/write_def.tcl flow/common.mk
$(1)_PLACE_HOOKS := flow/$(1)/config.mk flow/scripts/scan_stitch.tcl flow/scripts/write_def.tcl flow/common.mk
$(1)_CTS_HOOKS := flow/$(1)/config.mk flow/scripts/cts_prepare.tcl flow/scripts/cts_repair.tcl \
  flow/scripts/scan_reorder.tcl flow/scripts/block_clocks.tcl flow/scripts/level_constraints.tcl \
  flow/scripts/stage_report.tcl flow/scripts/dont_use.tcl flow/scripts/write_def.tcl flow/common.mk $$($(1)_SDC)
$(1)_GRT_HOOKS := flow/$(1)/config.mk $$(wildcard flow/$(1)/global_route*.tcl) flow/scripts/level_constraints.tcl \
  flow/scripts/block_clocks.tcl flow/scripts/grt_report.tcl flow/scripts/stage_report.tcl flow/scripts/dont_use.tcl \
  flow/scripts/write_def.tcl flow/common.mk $$($(1)_SDC)
$(1)_ROUTE_HOOKS := flow/$(1)/config.mk flow/scripts/dont_use.tcl flow/scripts/write_def.tcl flow/common.mk
$(1)_RESULTS := $$($(1)_DIR)/flow/results/asap7/$(1)/base
$(1)_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$$($(1)_DIR)/flow FLOW_VARIANT=base \
  PROJECT_DIR=$(CURDIR) LEVEL_DIR=$(CURDIR)/$$($(1)_DIR) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)" $(PNR_FLOW_ARGS) $$($(1)_FLOW_ARGS)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-gate $(1)-check $(1)-equiv \
  $(1)-dont-use $(1)-early $(1)-image $(1)-picture

# SYNTHESIS
$(1)-synth: $$($(1)_DIR)/synth/synth.v

$$($(1)_DIR)/stamps/synth: FORCE
	@scripts/stamp $$@ $$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl flow/common.mk -- $(SYNTH_EXE) $$($(1)_LIBS)

$$($(1)_DIR)/synth/synth.v: $$($(1)_DIR)/stamps/synth
	$$(call synthesize,$(1),$$($(1)_DIR)/synth,$$($(1)_LIBS),$$($(1)_LEFS),$$($(1)_RTL))

# FLOORPLAN
# The flow starts from the synthesized netlist and the project's SDC. The
# floorplan's setup repair times paths on wire-load models before any cell
# is placed; on release 1.2's partition it resized 3,852 cells, 3,421 of
# them to LVT, for 14 endpoints 27 ps short (lane_group_route_27), and
# release 1.1's netlist gave it nothing to do. Its margin leaves that to
# placement and the repairs after it.
$(1)-floorplan: $$($(1)_DIR)/2_floorplan.def

$$($(1)_DIR)/stamps/floorplan: $$($(1)_DIR)/synth/synth.v FORCE
	@scripts/stamp $$@ $$($(1)_DIR)/synth/synth.v $$($(1)_SDC) $$($(1)_FLOORPLAN_HOOKS) -- $(PNR_EXE)

$$($(1)_DIR)/2_floorplan.def: $$($(1)_DIR)/stamps/floorplan
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_DIR)/synth/synth.v $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_FLOW) $(FLOORPLAN_FLOW_ARGS) do-1_synth do-floorplan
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

# DONT-USE CELLS
# No cell of the dont-use list may be left in the level's netlist, except the
# scan swap's flops and the clock gates of the RTL's wrapper, each paired by
# name with its flop or gate in the synthesized netlist. The check reads
# final.v unless $(1)_DONT_USE_NETLIST names another, and never builds it.
$(1)_DONT_USE_NETLIST ?= $$($(1)_DIR)/final.v

$(1)-dont-use:
	DONT_USE_CELLS="$(DONT_USE_CELLS)" python3 scripts/check_dont_use.py --synth $$($(1)_DIR)/synth/synth.v \
	  $$($(1)_DONT_USE_NETLIST)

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
lane_group_GRT_HOOKS += $(NET_ROUTING_TCL)
lane_group_ROUTE_HOOKS += flow/lane_group/detail_route.tcl flow/scripts/level_constraints.tcl $(lane_group_SDC) $(ECO_TOOL_TCL)

include flow/top_level.mk
include flow/measure.mk
include flow/scan.mk
include flow/flat.mk
include flow/bus.mk
include flow/groups.mk

# The top is judged early on its synthesized netlist, which CI does not place.
# Sign-off reads the partition's views of every corner.
.PHONY: rio_switch-early-synth
rio_switch-early-synth: $(BUILD)/rio_switch/synth/synth.v lane_group-views
	signoff run signoff/rio_switch.toml --early $(BUILD)/rio_switch/synth/synth.v

# FOUR-STATE SIMULATION
# Reset runs in four states at both levels: every control output must be
# known once the reset has acted, and the benches check that. The top runs
# its bench's reset test. The partition has a reset bench of its own, run
# after an 8-cycle reset in 4x and after the shortest one, of one cycle, in
# 1x and 2x. Its width runs send packets to every transmit port and then
# reset it with cfg_width_map changed as rst_n falls.
FOUR_STATE_DIR := $(BUILD)/sim
LANE_GROUP_RESET_BENCH := tb/lane_group_reset_tb.sv
LANE_GROUP_RESET_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv
LANE_GROUP_RESET_SOURCES = $(LANE_GROUP_RESET_BENCH) $(lane_group_RTL) $(LANE_GROUP_RESET_MODELS) \
  tb/models/ICGx1_ASAP7_75t_R.sv
LANE_GROUP_RESET_RUNS := reset8_4x reset1_1x reset1_2x
reset8_4x_PLUSARGS := +reset_cycles=8 +width=0 +group=1
reset1_1x_PLUSARGS := +reset_cycles=1 +width=2 +group=4
reset1_2x_PLUSARGS := +reset_cycles=1 +width=1 +group=0
LANE_GROUP_WIDTH_RUNS := width4x_1x width1x_2x width2x_4x
width4x_1x_PLUSARGS := +reset_cycles=8 +width=0 +group=1 +new_width=2 +change_cycles=1
width1x_2x_PLUSARGS := +reset_cycles=1 +width=2 +group=4 +new_width=1 +change_cycles=3
width2x_4x_PLUSARGS := +reset_cycles=1 +width=1 +group=0 +new_width=0 +change_cycles=1
FOUR_STATE_TIMEOUT := 120

.PHONY: sim-four-state rio_switch-four-state lane_group-four-state lane_group-four-state-netlist four-state-bad-case
sim-four-state: rio_switch-four-state lane_group-four-state

rio_switch-four-state:
	$(call four_state_sim,+test=reset,$(FOUR_STATE_DIR)/four_state_reset.log)
	@grep -E "BENCH (PASS|FAIL)" $(FOUR_STATE_DIR)/four_state_reset.log

# Every run goes ahead after a failed one, and the target fails unless each
# log ends in BENCH PASS. $(1) logs
define bench_verdict
	@failed=0; \
	for log in $(1); do \
	  if [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "$$log: BENCH PASS"; continue; fi; \
	  failed=1; \
	  echo "$$log:"; \
	  grep -E "^ERROR |^BENCH" $$log | sed 's/^/  /' || tail -5 $$log | sed 's/^/  /'; \
	done; \
	[ $$failed -eq 0 ]
endef

lane_group-four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	@$(foreach run,$(LANE_GROUP_RESET_RUNS) $(LANE_GROUP_WIDTH_RUNS),\
	  timeout $(FOUR_STATE_TIMEOUT) $(call four_state_bench,$(LANE_GROUP_RESET_SOURCES),,lane_group_reset_tb,$($(run)_PLUSARGS)) \
	    > $(FOUR_STATE_DIR)/lane_group_$(run).log 2>&1;)true
	$(call bench_verdict,$(LANE_GROUP_RESET_RUNS:%=$(FOUR_STATE_DIR)/lane_group_%.log) \
	  $(LANE_GROUP_WIDTH_RUNS:%=$(FOUR_STATE_DIR)/lane_group_%.log))

# The synthesized netlist runs with the kit's cell models, which hold the
# clock gate's own. A gate passes on an unknown that an if statement of the
# RTL would turn into its else branch, so unknown inputs and flops without
# reset reach further here. The check never builds the netlist.
LANE_GROUP_FOUR_STATE_NETLIST ?= $(BUILD)/lane_group/synth/synth.v

lane_group-four-state-netlist:
	@test -f $(LANE_GROUP_FOUR_STATE_NETLIST) || (echo "missing netlist $(LANE_GROUP_FOUR_STATE_NETLIST)"; false)
	scripts/netlist_models --cells $(KIT_DIR)/verilog/stdcell --netlist $(LANE_GROUP_FOUR_STATE_NETLIST) \
	  $(addprefix --macro ,$(LANE_GROUP_RESET_MODELS)) --out $(FOUR_STATE_DIR)/lane_group_netlist
	@$(foreach run,$(LANE_GROUP_RESET_RUNS) $(LANE_GROUP_WIDTH_RUNS),\
	  timeout $(FOUR_STATE_TIMEOUT) $(call four_state_bench,$(LANE_GROUP_RESET_BENCH) $(LANE_GROUP_FOUR_STATE_NETLIST),\
	    $(FOUR_STATE_DIR)/lane_group_netlist/models.f,lane_group_reset_tb,$($(run)_PLUSARGS)) \
	    > $(FOUR_STATE_DIR)/lane_group_netlist_$(run).log 2>&1;)true
	$(call bench_verdict,$(LANE_GROUP_RESET_RUNS:%=$(FOUR_STATE_DIR)/lane_group_netlist_%.log) \
	  $(LANE_GROUP_WIDTH_RUNS:%=$(FOUR_STATE_DIR)/lane_group_netlist_%.log))

# BAD CASES OF THE FOUR-STATE BENCH
# Each case gives an output and the plusargs of a run. The run must end in
# BENCH FAIL and name that output as unknown.
FOUR_STATE_CASES := tests/cases/four_state_skip_reset.txt tests/cases/four_state_unknown_input.txt

four-state-bad-case:
	@mkdir -p $(FOUR_STATE_DIR)
	@for case in $(FOUR_STATE_CASES); do \
	  name=$$(basename $$case .txt); \
	  log=$(FOUR_STATE_DIR)/$$name.log; \
	  output=$$(grep -v "^#" $$case | awk 'NF { print $$1; exit }'); \
	  plusargs=$$(grep -v "^#" $$case | awk 'NF { $$1 = ""; print; exit }'); \
	  timeout $(FOUR_STATE_TIMEOUT) $(call four_state_bench,$(LANE_GROUP_RESET_SOURCES),,lane_group_reset_tb,$$plusargs) \
	    > $$log 2>&1; \
	  status=$$?; \
	  grep -E "^ERROR .* unknown in|^BENCH" $$log; \
	  if [ $$status -eq 0 ] || ! grep -q "^BENCH FAIL" $$log || ! grep -qF "ERROR $$output unknown in" $$log; then \
	    echo "$$case: the four-state bench did not fail on $$output"; exit 1; \
	  fi; \
	  echo "$$case: rejected, $$output named"; \
	done

include flow/handoff.mk
