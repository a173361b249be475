# FLAT TIMING
# Both levels timed as one design: the top's routed netlist with every
# lane_group instance expanded to the partition's routed netlist, and each
# level with its own extracted parasitics. One session a mode and corner,
# setup and hold at SS and FF. The check reads the routed levels under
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

# PORT BUDGETS
# The partition's port budgets against what the flat sessions measure at
# every pin of every instance. Each pin group must meet its budget in both
# modes at both corners, and a group that misses is listed with its figure.
BUDGET_SDC ?= constraints/lane_group.sdc
BUDGET_CASE := tests/cases/flat_budgets_tight_xbar_rx.sdc

.PHONY: flat-budgets flat-budgets-bad-case

# $(1) mode, $(2) corner, $(3) log and table name, $(4) overlay
define budget_session
	case $(2) in slow) libs="$(STD_SS_LIBS)";; fast) libs="$(STD_FF_LIBS)";; esac; \
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$$libs $(SRAM_LIBS)" \
	  $(call flat_inputs,$(FLAT_SDC),$(FLAT_PARTITION_SPEF)) \
	  PARTITION_SDC=$(BUDGET_SDC) BUDGET_OVERLAY=$(4) BUDGET_TABLE=$(FLAT_DIR)/$(3).txt \
	  $(call pnr_script,scripts/flat_budgets.tcl,$(FLAT_DIR)/$(3).log)
endef

flat-budgets:
	@mkdir -p $(FLAT_DIR)
	@for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    echo "port budgets, $$mode mode, $$corner corner"; \
	    rm -f $(FLAT_DIR)/budgets_$${mode}_$${corner}.txt; \
	    $(call budget_session,$$mode,$$corner,budgets_$${mode}_$${corner},) || true; \
	    tail -1 $(FLAT_DIR)/budgets_$${mode}_$${corner}.log; \
	  done; \
	done
	@$(budget_summary)
	@cat $(FLAT_DIR)/budgets_summary.txt
	@test "$$(tail -1 $(FLAT_DIR)/budgets_summary.txt)" = "FLAT BUDGETS PASS"

# The worst pin of each group, direction and check over the six instances in
# every session, then every miss and each session's verdict. A session
# without a table or a verdict line failed.
define budget_summary
	{ \
	  echo "port budgets of lane_group in rio_switch with netlists from $(FLAT_FROM)"; \
	  echo; \
	  sha256sum $(FLAT_NETLISTS) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_SPEF) $(FLAT_SDC) $(BUDGET_SDC); \
	  echo; \
	  printf "%-13s %-6s %-5s %-6s %-5s %9s %9s %9s %7s  %s\n" group dir mode corner check measured allowed margin wire "instance/pin"; \
	  for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    table=$(FLAT_DIR)/budgets_$${mode}_$${corner}.txt; \
	    if [ ! -s $$table ]; then echo "$$mode $$corner: no table"; continue; fi; \
	    awk 'NR > 1 { key = $$2 " " $$3 " " $$8; pin = $$13; sub(/;$$/, "", pin); \
	      if (!(key in seen)) { seen[key] = 1; order[++count] = key } \
	      if ($$8 == "-") { idle[key] = sprintf("%-13s %-6s %-5s %-6s none timed in any instance", $$2, $$3, $$4, $$5); next } \
	      if (!(key in best) || $$11 + 0 < best[key]) { best[key] = $$11 + 0; \
	        row[key] = sprintf("%-13s %-6s %-5s %-6s %-5s %9s %9s %9s %7s  %s/%s", $$2, $$3, $$4, $$5, $$8, $$9, $$10, $$11, $$12, $$1, pin) } } \
	      END { for (item = 1; item <= count; item++) { key = order[item]; split(key, part, " "); \
	        if (key in row) print row[key]; \
	        else if (!((part[1] " " part[2] " late") in row)) print idle[key] } }' $$table; \
	  done; done; \
	  echo; \
	  cat $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/budgets_$(mode)_$(corner).log)) | \
	    grep -E "^(MISS|FAIL) " || echo "no miss"; \
	  echo; \
	  passed=0; \
	  for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    verdict=$$(tail -1 $(FLAT_DIR)/budgets_$${mode}_$${corner}.log | grep -xE "FLAT BUDGETS (PASS|FAIL)" || echo "FLAT BUDGETS FAIL (no verdict)"); \
	    [ -s $(FLAT_DIR)/budgets_$${mode}_$${corner}.txt ] || verdict="FLAT BUDGETS FAIL (no table)"; \
	    [ "$$verdict" = "FLAT BUDGETS PASS" ] && passed=$$((passed + 1)); \
	    echo "$$mode $$corner: $$verdict"; \
	  done; done; \
	  if [ $$passed -eq $(words $(foreach mode,$(FLAT_MODES),$(FLAT_CORNERS))) ]; then echo "FLAT BUDGETS PASS"; else echo "FLAT BUDGETS FAIL"; fi; \
	} > $(FLAT_DIR)/budgets_summary.txt
endef

# The case reads an overlay after the partition's SDC that cuts the
# functional budget of the xbar_rx pins to 150 ps, which every instance's
# crossbar receive inputs must then miss.
flat-budgets-bad-case:
	@mkdir -p $(FLAT_DIR)
	@log=$(FLAT_DIR)/budgets_tight_xbar_rx.log; \
	if $(call budget_session,func,slow,budgets_tight_xbar_rx,$(BUDGET_CASE)); then \
	  echo "budgets_tight_xbar_rx: the budget check passed a bad case"; exit 1; \
	fi; \
	grep -E "^MISS .* xbar_rx input " $$log; \
	if [ "$$(tail -1 $$log)" != "FLAT BUDGETS FAIL" ] || grep -q "^FAIL error" $$log || \
	  [ $$(grep -cE "^MISS u_lg[0-5] xbar_rx input func slow late " $$log) -ne 6 ]; then \
	  echo "budgets_tight_xbar_rx: the check did not miss the xbar_rx inputs of all six instances (log $$log)"; exit 1; \
	fi; \
	echo "budgets_tight_xbar_rx: rejected, xbar_rx inputs over a 150 ps budget in every instance"

# PORT SKEW
# Clock arrival at the registers on both sides of every partition pin, in the
# same flat sessions. Each register must sit within sign-off's bar for port
# registers of one level (5% of the period or 30 ps, the larger) of the mean
# arrival of the registers across the boundary that it exchanges data with.
PORT_SKEW_CASE := tests/cases/port_skew_late_partition.sdc

.PHONY: flat-port-skew flat-port-skew-bad-case

# $(1) mode, $(2) corner, $(3) log and table name, $(4) overlay, $(5) top SPEF
define port_skew_session
	case $(2) in slow) libs="$(STD_SS_LIBS)";; fast) libs="$(STD_FF_LIBS)";; esac; \
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$$libs $(SRAM_LIBS)" \
	  $(call flat_inputs,$(FLAT_SDC),$(FLAT_PARTITION_SPEF)) TOP_SPEF=$(5) \
	  PORT_SKEW_OVERLAY=$(4) PORT_SKEW_TABLE=$(FLAT_DIR)/$(3).txt \
	  $(call pnr_script,scripts/port_skew.tcl,$(FLAT_DIR)/$(3).log)
endef

flat-port-skew:
	@mkdir -p $(FLAT_DIR)
	@for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    echo "port skew, $$mode mode, $$corner corner"; \
	    $(call port_skew_session,$$mode,$$corner,port_skew_$${mode}_$${corner},,$(FLAT_TOP_SPEF)) || true; \
	    tail -1 $(FLAT_DIR)/port_skew_$${mode}_$${corner}.log; \
	  done; \
	done
	@$(port_skew_summary)
	@cat $(FLAT_DIR)/port_skew_summary.txt
	@test "$$(tail -1 $(FLAT_DIR)/port_skew_summary.txt)" = "PORT SKEW PASS"

# The mean arrival of each level's port registers in every session, then
# each session's worst pair and register, and the worst pair of all.
define port_skew_summary
	{ \
	  echo "port skew of rio_switch with lane_group netlists from $(FLAT_FROM)"; \
	  echo; \
	  sha256sum $(FLAT_NETLISTS) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_SPEF) $(FLAT_SDC); \
	  echo; \
	  printf "%-7s %-6s %-6s %10s %8s %8s %8s\n" level mode corner registers mean_ps min_ps max_ps; \
	  for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    awk -F' [|] ' '/^LEVEL / { split($$1, head, " "); split($$2, count, " "); split($$3, mean, " "); \
	      split($$4, low, " "); split($$5, high, " "); \
	      printf "%-7s %-6s %-6s %10s %8s %8s %8s\n", head[2], head[3], head[4], count[1], mean[2], low[2], high[2] }' \
	      $(FLAT_DIR)/port_skew_$${mode}_$${corner}.log; \
	  done; done; \
	  echo; \
	  for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    grep -E "^(SPREAD|WORST) " $(FLAT_DIR)/port_skew_$${mode}_$${corner}.log; \
	  done; done; \
	  echo; \
	  cat $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/port_skew_$(mode)_$(corner).log)) | \
	    awk '/^WORST PAIR / { skew = $$(NF - 1) + 0; size = (skew < 0 ? -skew : skew); \
	      if (line == "" || size > worst) { worst = size; line = $$0 } } \
	      END { if (line != "") print "worst of all: " line; else print "worst of all: none" }'; \
	  echo; \
	  passed=0; \
	  for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    verdict=$$(tail -1 $(FLAT_DIR)/port_skew_$${mode}_$${corner}.log | grep -xE "PORT SKEW (PASS|FAIL)" || echo "PORT SKEW FAIL (no verdict)"); \
	    [ "$$verdict" = "PORT SKEW PASS" ] && passed=$$((passed + 1)); \
	    echo "$$mode $$corner: $$verdict"; \
	  done; done; \
	  if [ $$passed -eq $(words $(foreach mode,$(FLAT_MODES),$(FLAT_CORNERS))) ]; then echo "PORT SKEW PASS"; else echo "PORT SKEW FAIL"; fi; \
	} > $(FLAT_DIR)/port_skew_summary.txt
endef

# The first case clocks u_lg2 about 60 ps late, so its port registers and the
# top registers facing it must fail on skew, and no register of another
# partition, nor a top register that faces only other partitions, may fail.
# The second names a top SPEF that does not exist.
flat-port-skew-bad-case:
	@mkdir -p $(FLAT_DIR)
	@log=$(FLAT_DIR)/port_skew_late_partition.log; \
	if $(call port_skew_session,func,slow,port_skew_late_partition,$(PORT_SKEW_CASE),$(FLAT_TOP_SPEF)); then \
	  echo "port_skew_late_partition: the port skew check passed a bad case"; exit 1; \
	fi; \
	grep -E "^(WORST|OUTSIDE|PORT SKEW)" $$log; \
	if [ "$$(tail -1 $$log)" != "PORT SKEW FAIL" ] || ! grep -q "^OUTSIDE u_lg2 facing top " $$log || \
	  ! grep -q "^OUTSIDE top facing u_lg2 " $$log || \
	  grep "^OUTSIDE " $$log | grep -vqE "^OUTSIDE (u_lg2 facing top|top facing u_lg2) " || \
	  ! grep -q "^WORST PAIR .*u_lg2/" $$log || grep "^FAIL" $$log | grep -vq "^FAIL port skew "; then \
	  echo "port_skew_late_partition: the check did not fail on the skew of u_lg2 alone (log $$log)"; exit 1; \
	fi; \
	echo "port_skew_late_partition: rejected, u_lg2 off its partners and nothing else"
	@log=$(FLAT_DIR)/port_skew_missing_spef.log; \
	if $(call port_skew_session,func,slow,port_skew_missing_spef,,$(FLAT_DIR)/missing.spef); then \
	  echo "port_skew_missing_spef: the port skew check passed without a top SPEF"; exit 1; \
	fi; \
	if [ "$$(tail -1 $$log)" != "PORT SKEW FAIL" ] || ! grep -q "^FAIL missing input TOP_SPEF" $$log; then \
	  echo "port_skew_missing_spef: the check did not fail on the missing SPEF (log $$log)"; exit 1; \
	fi; \
	echo "port_skew_missing_spef: rejected, $$(grep '^FAIL' $$log)"

# PORT TRACE
# The worst setup and hold paths through given partition pins, cell by cell,
# in one flat session (TRACE_PINS, TRACE_MODE, TRACE_CORNER).
TRACE_MODE ?= func
TRACE_CORNER ?= slow

.PHONY: port-trace
port-trace:
	@mkdir -p $(FLAT_DIR)
	case $(TRACE_CORNER) in slow) libs="$(STD_SS_LIBS)";; fast) libs="$(STD_FF_LIBS)";; esac; \
	FLAT_MODE=$(TRACE_MODE) FLAT_LIBS="$$libs $(SRAM_LIBS)" TRACE_PINS="$(TRACE_PINS)" \
	  $(call flat_inputs,$(FLAT_SDC),$(FLAT_PARTITION_SPEF)) \
	  $(call pnr_script,scripts/port_trace.tcl,$(FLAT_DIR)/trace_$(TRACE_MODE)_$(TRACE_CORNER).log)
	@grep -q "^TRACE DONE" $(FLAT_DIR)/trace_$(TRACE_MODE)_$(TRACE_CORNER).log
