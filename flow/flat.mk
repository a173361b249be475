# FLAT TIMING
# Both levels timed as one design: the top's routed netlist with every
# lane_group instance expanded to the partition's routed netlist, and each
# level with its own extracted parasitics. One session a mode and corner,
# setup at SS and hold at SS and FF. The check reads the routed levels under
# FLAT_FROM and never rebuilds them, so a missing netlist or SPEF fails.
FLAT_DIR ?= $(BUILD)/flat
FLAT_FROM ?= $(BUILD)
FLAT_SDC ?= constraints/rio_switch.sdc
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_TOP_SPEF = $(FLAT_FROM)/rio_switch/flow/results/asap7/rio_switch/base/6_final.spef
FLAT_PARTITION_SPEF = $(FLAT_FROM)/lane_group/flow/results/asap7/lane_group/base/6_final.spef
FLAT_NETLISTS = $(FLAT_FROM)/rio_switch/final.v $(FLAT_FROM)/lane_group/final.v

.PHONY: flat-timing flat-bad-case

# $(1) SDC, $(2) partition SPEF
flat_inputs = TOP_LEVEL=rio_switch PARTITION_LEVEL=lane_group \
  TOP_NETLIST=$(FLAT_FROM)/rio_switch/final.v TOP_SPEF=$(FLAT_TOP_SPEF) \
  PARTITION_NETLIST=$(FLAT_FROM)/lane_group/final.v PARTITION_SPEF=$(2) FLAT_SDC=$(1)

# Every run goes ahead when one fails, so that the summary is complete.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    case $$corner in slow) libs="$(STD_SS_LIBS)";; fast) libs="$(STD_FF_LIBS)";; esac; \
	    log=$(FLAT_DIR)/$${mode}_$${corner}.log; \
	    echo "flat timing, $$mode mode, $$corner corner"; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs $(SRAM_LIBS)" \
	      $(call flat_inputs,$(FLAT_SDC),$(FLAT_PARTITION_SPEF)) \
	      $(call pnr_script,scripts/flat_timing.tcl,$$log) || true; \
	    tail -1 $$log; \
	  done; \
	done
	@$(flat_summary)
	@cat $(FLAT_DIR)/summary.txt
	@test "$$(tail -1 $(FLAT_DIR)/summary.txt)" = "FLAT PASS"

# SUMMARY
# One row a class, mode and corner from the CLASS lines of the four logs,
# then each run's verdict. A run without a verdict line failed, and the
# whole check passes only when all four pass.
define flat_summary
	{ \
	  echo "flat timing of rio_switch with lane_group netlists from $(FLAT_FROM)"; \
	  echo; \
	  sha256sum $(FLAT_NETLISTS) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_SPEF) $(FLAT_SDC); \
	  echo; \
	  printf "%-17s %-6s %-6s %10s %8s %10s %8s\n" class mode corner setup_ps failing hold_ps failing; \
	  for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    awk -F' [|] ' '/^CLASS / { \
	      split($$1, head, " "); split($$2, setup, "[ ,]+"); split($$3, hold, "[ ,]+"); \
	      printf "%-17s %-6s %-6s %10s %8s %10s %8s\n", head[2], head[3], head[4], \
	        setup[2], (setup[3] == "ps" ? setup[4] : "-"), hold[2], (hold[3] == "ps" ? hold[4] : "-") }' \
	      $(FLAT_DIR)/$${mode}_$${corner}.log; \
	  done; done; \
	  echo; \
	  passed=0; \
	  for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    verdict=$$(tail -1 $(FLAT_DIR)/$${mode}_$${corner}.log | grep -xE "FLAT (PASS|FAIL)" || echo "FLAT FAIL (no verdict)"); \
	    [ "$$verdict" = "FLAT PASS" ] && passed=$$((passed + 1)); \
	    echo "$$mode $$corner: $$verdict"; \
	  done; done; \
	  if [ $$passed -eq $(words $(foreach mode,$(FLAT_MODES),$(FLAT_CORNERS))) ]; then echo "FLAT PASS"; else echo "FLAT FAIL"; fi; \
	} > $(FLAT_DIR)/summary.txt
endef

# BAD CASES
# Each case must fail for its own reason and for no other. The first cuts the
# functional period to 880 ps, so setup fails. The second gives the partition
# a SPEF of one net, so nearly all its wires lack parasitics. The third gives
# it a SPEF cut off after its header, which can't be read.
FLAT_CASE_RUN = FLAT_MODE=func FLAT_CORNER=slow FLAT_LIBS="$(STD_SS_LIBS) $(SRAM_LIBS)"

# $(1) case name, $(2) SDC, $(3) partition SPEF, $(4) reason
define flat_rejects
	@mkdir -p $(FLAT_DIR)
	@log=$(FLAT_DIR)/$(1).log; \
	if $(FLAT_CASE_RUN) $(call flat_inputs,$(2),$(3)) $(call pnr_script,scripts/flat_timing.tcl,$$log); then \
	  echo "$(1): flat timing passed a bad case"; exit 1; \
	fi; \
	grep -E "^(FAIL|FLAT)" $$log; \
	if [ "$$(tail -1 $$log)" != "FLAT FAIL" ] || ! grep -q "^FAIL $(4)" $$log || grep "^FAIL" $$log | grep -vq "^FAIL $(4)"; then \
	  echo "$(1): flat timing did not fail on \"$(4)\" alone (log $$log)"; exit 1; \
	fi; \
	echo "$(1): rejected, $(4)"
endef

flat-bad-case:
	$(call flat_rejects,flat_period_cut,tests/cases/flat_period_cut.sdc,$(FLAT_PARTITION_SPEF),setup slack)
	$(call flat_rejects,flat_one_net_partition,$(FLAT_SDC),tests/cases/flat_one_net_partition.spef,parasitics missing)
	$(call flat_rejects,flat_cut_partition,$(FLAT_SDC),tests/cases/flat_cut_partition.spef,SPEF not read)
