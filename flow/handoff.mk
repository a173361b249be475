# TOP VIEWS
# The top's abstract and functional timing views, written from its final
# database like the partition's, one session a corner. Each session reads the
# partition's view of its own corner.
TOP_VIEWS := $(abspath $(BUILD)/rio_switch/views)
HANDOFF_CORNERS := slow typical fast
TOP_PARTITION_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(PARTITION_VIEWS)/lane_group_$(corner).lib)

.PHONY: rio_switch-views
rio_switch-views: $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/rio_switch_$(corner).lib)

$(TOP_VIEWS)/stamp: $(rio_switch_DIR)/final.gds $(TOP_PARTITION_LIBS) FORCE
	@scripts/stamp $@ $(rio_switch_RESULTS)/6_final.odb $(rio_switch_RESULTS)/6_final.spef \
	  constraints/rio_switch.sdc flow/rio_switch/partition_views.tcl $(TOP_PARTITION_LIBS)

$(TOP_VIEWS)/rio_switch_views.sdc: $(TOP_VIEWS)/stamp
	grep -v set_driving_cell constraints/rio_switch.sdc > $@

# A session that ends without writing its view must not leave the last one
# behind, so the view is removed first.
# $(1) corner, $(2) standard cell libraries
define top_view
	rm -f $(TOP_VIEWS)/rio_switch_$(1).lib $(if $(filter slow,$(1)),$(TOP_VIEWS)/rio_switch.lef)
	DB_IN=$(rio_switch_RESULTS)/6_final.odb VIEW_SPEF=$(rio_switch_RESULTS)/6_final.spef VIEW_CLOCK=propagated \
	  VIEW_MODE=func VIEW_CORNER=$(1) VIEW_LIBS="$(2) $(PARTITION_VIEWS)/lane_group_$(1).lib" \
	  VIEW_SDC=$(TOP_VIEWS)/rio_switch_views.sdc VIEWS_DIR=$(TOP_VIEWS) \
	  $(call pnr_script,flow/rio_switch/partition_views.tcl,$(TOP_VIEWS)/rio_switch_$(1).log)
endef

$(TOP_VIEWS)/rio_switch_slow.lib $(TOP_VIEWS)/rio_switch.lef &: $(TOP_VIEWS)/rio_switch_views.sdc
	$(call top_view,slow,$(STD_SS_LIBS))

$(TOP_VIEWS)/rio_switch_typical.lib: $(TOP_VIEWS)/rio_switch_views.sdc
	$(call top_view,typical,$(STD_TT_LIBS))

$(TOP_VIEWS)/rio_switch_fast.lib: $(TOP_VIEWS)/rio_switch_views.sdc
	$(call top_view,fast,$(STD_FF_LIBS))

# CORNER PARASITICS
# One extraction a level and corner, in a session that reads that corner's
# libraries alone. The kit has one set of extraction rules with a single
# process model, so the three SPEFs of a level hold the same parasitics.
SPEF_RULES := $(KIT_DIR)/rcx_patterns.rules
HANDOFF_LIBS_slow := $(STD_SS_LIBS)
HANDOFF_LIBS_typical := $(STD_TT_LIBS)
HANDOFF_LIBS_fast := $(STD_FF_LIBS)
corner_libs = $(HANDOFF_LIBS_$(2)) $(subst _slow.lib,_$(2).lib,$($(1)_MACRO_LIBS))

# $(1) level
define level_spefs
$(1)_SPEFS := $(HANDOFF_CORNERS:%=$$($(1)_DIR)/spef/$(1)_%.spef)
$(1)_SPEF_LIBS := $(sort $(foreach corner,$(HANDOFF_CORNERS),$(call corner_libs,$(1),$(corner))))

.PHONY: $(1)-spef
$(1)-spef: $$($(1)_SPEFS)

$$($(1)_DIR)/spef/stamp: $$($(1)_DIR)/final.gds $$($(1)_SPEF_LIBS) FORCE
	@scripts/stamp $$@ $$($(1)_RESULTS)/6_final.odb scripts/extract_corner.tcl $(SPEF_RULES) \
	  $$($(1)_SPEF_LIBS) -- $(PNR_EXE)
endef

# A session that fails must not leave the last SPEF behind.
# $(1) level, $(2) corner
define corner_spef
$$($(1)_DIR)/spef/$(1)_$(2).spef: $$($(1)_DIR)/spef/stamp
	rm -f $$@
	DB_IN=$$($(1)_RESULTS)/6_final.odb SPEF_CORNER=$(2) SPEF_LIBS="$(call corner_libs,$(1),$(2))" \
	  RCX_RULES=$(SPEF_RULES) SPEF_OUT=$$@ \
	  $$(call pnr_script,scripts/extract_corner.tcl,$$($(1)_DIR)/spef/$(1)_$(2).log)
endef

$(foreach level,lane_group rio_switch,$(eval $(call level_spefs,$(level)))\
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call corner_spef,$(level),$(corner)))))

# HAND-OFF
# One folder a level under $(BUILD)/handoff, with a SPEF, a Liberty view and
# an SDC of each corner and mode. Each SDC is the level's own with its mode
# set in the first line.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_MODES := func shift

# $(1) level, $(2) folder of its timing views and abstract
define handoff_level
$(1)_HANDOFF_VIEWS := $(2)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(2)/$(1)_$(corner).lib)
$(1)_HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/$(1)/,final.gds final.v $(HANDOFF_CORNERS:%=$(1)_%.spef) \
  $(HANDOFF_MODES:%=$(1)_%.sdc) $(1).lef $(HANDOFF_CORNERS:%=$(1)_%.lib))

$$($(1)_DIR)/stamps/handoff: $$($(1)_DIR)/final.gds $$($(1)_SPEFS) $$($(1)_HANDOFF_VIEWS) FORCE
	@scripts/stamp $$@ $$($(1)_DIR)/final.gds $$($(1)_DIR)/final.v $$($(1)_SPEFS) \
	  $$($(1)_SDC) $$($(1)_HANDOFF_VIEWS)

$$($(1)_HANDOFF_FILES) &: $$($(1)_DIR)/stamps/handoff
	rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/MANIFEST && mkdir -p $(HANDOFF_DIR)/$(1)
	cp $$($(1)_DIR)/final.gds $$($(1)_DIR)/final.v $$($(1)_SPEFS) $$($(1)_HANDOFF_VIEWS) $(HANDOFF_DIR)/$(1)/
	for mode in $(HANDOFF_MODES); do \
	  { echo "set ::SIGNOFF_MODE $$$$mode"; cat $$($(1)_SDC); } > $(HANDOFF_DIR)/$(1)/$(1)_$$$$mode.sdc; \
	done
	@( $$(call handoff_check,$(1),$$($(1)_HANDOFF_FILES)) ) || { rm -rf $(HANDOFF_DIR)/$(1); false; }
endef

# VIEW CHECK
# Every text view must name its level and end on its closing line, so that a
# view that a tool left empty or cut short stops the hand-off. The level's
# folder is then removed, or the next call would take the copies as done.
# $(1) level, $(2) files
define handoff_check
	for file in $(2); do \
	  case $$file in \
	    *.v) pattern='^module $(1) '; last='endmodule' ;; \
	    *.spef) pattern='^\*DESIGN "$(1)"'; last='*END' ;; \
	    *.lef) pattern='^MACRO $(1)$$'; last='END LIBRARY' ;; \
	    *.lib) pattern='^library \($(1)_'; last='}' ;; \
	    *.sdc) pattern='^create_clock '; last='' ;; \
	    *) pattern=''; last='' ;; \
	  esac; \
	  if [ ! -s $$file ] || { [ -n "$$pattern" ] && ! grep -Eq "$$pattern" $$file; } || \
	    { [ -n "$$last" ] && [ "$$(tail -n 1 $$file)" != "$$last" ]; }; then \
	    echo "FAIL: hand-off view $$file is missing, empty, cut short or not of $(1)"; exit 1; \
	  fi; \
	done
endef

$(eval $(call handoff_level,lane_group,$(PARTITION_VIEWS)))
$(eval $(call handoff_level,rio_switch,$(TOP_VIEWS)))

# FEEDTHROUGH PIN MAP
# Each bridge bit of the partition with its pins and register, read from the
# routed layout and held to the abstract. The script fails unless bit i
# enters and leaves at one x through one register.
FEEDTHROUGH_MAP := $(HANDOFF_DIR)/lane_group/feedthrough_pins.csv
FEEDTHROUGH_MAP_ARGS := $(STD_LEFS:%=--cell-lef %)

# final.def is written with final.gds.
$(FEEDTHROUGH_MAP): $(lane_group_HANDOFF_FILES) $(lane_group_DIR)/final.gds scripts/feedthrough_map.py
	rm -f $@
	python3 scripts/feedthrough_map.py --def $(lane_group_DIR)/final.def --lef $(HANDOFF_DIR)/lane_group/lane_group.lef \
	  $(FEEDTHROUGH_MAP_ARGS) $@

.PHONY: handoff handoff-bad-case feedthrough-map-bad-case insertion-delay
handoff: $(HANDOFF_DIR)/MANIFEST

$(HANDOFF_DIR)/MANIFEST: $(lane_group_HANDOFF_FILES) $(rio_switch_HANDOFF_FILES) $(FEEDTHROUGH_MAP)
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$^) > MANIFEST.new && mv MANIFEST.new MANIFEST
	@cat $@

# The view check must reject a partition view that stops inside its cell and
# a SPEF that stops inside its nets.
HANDOFF_CASES := tests/cases/handoff_cut_view.lib tests/cases/handoff_cut_view.spef

handoff-bad-case:
	@mkdir -p $(BUILD)
	@for case in $(HANDOFF_CASES); do \
	  log=$(BUILD)/handoff_bad_case_$$(basename $$case | tr . _).log; \
	  if ( $(call handoff_check,lane_group,$$case) ) > $$log 2>&1 || \
	    ! grep -q "^FAIL: hand-off view $$case " $$log; then \
	    echo "the hand-off view check did not reject $$case"; exit 1; fi; \
	  echo "rejected: $$(cat $$log)"; \
	done

# Each case must be refused for its own reason and for no other: a bit that
# does not run straight, a layout pin that stands elsewhere than in the
# abstract, and two bits whose outputs are driven by each other's register.
# tests/cases/feedthrough_map_cases.py writes the layouts from the first
# case's abstract.
# $(1) case, $(2) layout, $(3) abstract, $(4) reason
define feedthrough_rejects
	@log=$(BUILD)/$(1).log; \
	if python3 scripts/feedthrough_map.py --def $(2) --lef $(3) $(FEEDTHROUGH_MAP_ARGS) $(BUILD)/$(1).csv > $$log 2>&1; then \
	  echo "$(1): the feedthrough pin map took $(2) with $(3)"; exit 1; \
	fi; \
	if ! grep -q "^FAIL .*$(4)" $$log || grep "^FAIL" $$log | grep -vq "$(4)"; then \
	  cat $$log; echo "$(1): the feedthrough pin map did not refuse it for \"$(4)\" alone"; exit 1; \
	fi; \
	echo "$(1): rejected, $$(grep -m 1 '^FAIL' $$log)"
endef

feedthrough-map-bad-case:
	@mkdir -p $(BUILD)
	$(call feedthrough_rejects,feedthrough_map_bad,tests/cases/feedthrough_map_bad.def,tests/cases/feedthrough_map_bad.lef,not at one x)
	$(call feedthrough_rejects,feedthrough_map_moved,tests/cases/feedthrough_map_straight.def,tests/cases/feedthrough_map_bad.lef,layout and abstract disagree)
	$(call feedthrough_rejects,feedthrough_map_crossed,tests/cases/feedthrough_map_crossed.def,tests/cases/feedthrough_map_straight.lef,is driven by)

# CLOCK INSERTION DELAY
# The clock latency from the top's clk port to each partition's clk pin and
# from that pin to the mean of the partition's registers, with the spread
# between late and early arrival at both, in a flat session
# of the routed levels under FLAT_FROM at each corner. The layouts are only
# read.
INSERTION_DIR := $(BUILD)/insertion
INSERTION_CORNERS := slow fast

insertion-delay:
	@mkdir -p $(INSERTION_DIR)
	@for corner in $(INSERTION_CORNERS); do \
	  case $$corner in slow) libs="$(STD_SS_LIBS)";; fast) libs="$(STD_FF_LIBS)";; esac; \
	  FLAT_MODE=func FLAT_CORNER=$$corner FLAT_LIBS="$$libs $(SRAM_LIBS)" INSERTION_TABLE=$(INSERTION_DIR)/func_$$corner.txt \
	    $(call flat_inputs,$(FLAT_SDC),$(FLAT_PARTITION_SPEF)) \
	    $(call pnr_script,scripts/clock_insertion.tcl,$(INSERTION_DIR)/func_$$corner.log) || exit 1; \
	  grep -E "^annotation " $(INSERTION_DIR)/func_$$corner.log; \
	done
	@{ \
	  echo "clock insertion of rio_switch with lane_group netlists from $(FLAT_FROM)"; \
	  echo; \
	  sha256sum $(FLAT_NETLISTS) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_SPEF) $(FLAT_SDC); \
	  echo; \
	  head -1 $(INSERTION_DIR)/func_slow.txt; \
	  for corner in $(INSERTION_CORNERS); do tail -n +2 $(INSERTION_DIR)/func_$$corner.txt; done; \
	} > $(INSERTION_DIR)/summary.txt
	@cat $(INSERTION_DIR)/summary.txt

# SIGN-OFF
# Every stage of both levels is redone from the checkout, then each level is
# judged alone, since a run needs up to 36 GB, and the project's own checks
# follow. A failed step is counted and the next one still runs.
# SIGNOFF_FRESH=0 keeps the stage stamps, so that only stages whose inputs
# changed are redone on a build that holds the layouts already.
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_FAILED := $(SIGNOFF_DIR)/failed_steps
SIGNOFF_CHECKS := lane_group-scan rio_switch-scan scan-bad-case sim-four-state \
  lane_group-four-state-netlist four-state-bad-case flat-timing flat-bad-case flat-port-skew flat-port-skew-bad-case \
  flat-budgets flat-budgets-bad-case bus-plan rio_switch-placement-check placement-gap-case \
  rio_switch-ir-partitions top-ir-sparse-case handoff handoff-bad-case feedthrough-map-bad-case insertion-delay \
  measure measure-bad-cases lane_group-dont-use rio_switch-dont-use dont-use-bad-case
# SIGNOFF_ARGS=--record writes each level's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 8
SIGNOFF_FRESH ?= 1
SIGNOFF_STEPS := lane_group-build rio_switch-build lane_group-signoff rio_switch-signoff $(SIGNOFF_CHECKS)

define newline


endef

# $(1) step, $(2) command
define signoff_step
	@echo "== $(1)"
	@$(2) || echo "$(1)" >> $(SIGNOFF_FAILED)
endef

.PHONY: signoff
signoff:
ifeq ($(SIGNOFF_FRESH),1)
	rm -rf $(foreach level,$(LEVELS),$($(level)_DIR)/stamps $($(level)_DIR)/views/stamp)
endif
	@mkdir -p $(SIGNOFF_DIR) && : > $(SIGNOFF_FAILED)
	$(call signoff_step,lane_group-build,$(MAKE) --no-print-directory lane_group-final lane_group-views)
	$(call signoff_step,rio_switch-build,$(MAKE) --no-print-directory rio_switch-final)
	$(call signoff_step,lane_group-signoff,signoff run signoff/lane_group.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/lane_group)
	$(call signoff_step,rio_switch-signoff,signoff run signoff/rio_switch.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/rio_switch)
	$(foreach check,$(SIGNOFF_CHECKS),$(call signoff_step,$(check),$(MAKE) --no-print-directory $(check))$(newline))
	@count=$$(wc -l < $(SIGNOFF_FAILED)); names=$$(xargs < $(SIGNOFF_FAILED)); \
	  echo "make signoff: $$count of $(words $(SIGNOFF_STEPS)) steps failed$${names:+: $$names}"; \
	  [ $$count -eq 0 ]

# The project's own checks alone, on levels already built and signed off.
.PHONY: signoff-checks
signoff-checks:
	@mkdir -p $(SIGNOFF_DIR) && : > $(SIGNOFF_FAILED)
	$(foreach check,$(SIGNOFF_CHECKS),$(call signoff_step,$(check),$(MAKE) --no-print-directory $(check))$(newline))
	@count=$$(wc -l < $(SIGNOFF_FAILED)); names=$$(xargs < $(SIGNOFF_FAILED)); \
	  echo "make signoff-checks: $$count of $(words $(SIGNOFF_CHECKS)) steps failed$${names:+: $$names}"; \
	  [ $$count -eq 0 ]
