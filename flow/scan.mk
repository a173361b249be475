# SCAN SHIFT SIMULATION
# Every chain of a level shifts a pseudo-random sequence at 200 MHz with
# scan_en high, and each scan_out must return its scan_in after exactly the
# traced number of flops. The check reads the latest netlist of a level,
# final.v once it is there and 4_cts.v before, and never rebuilds it.
SCAN_DIR := $(BUILD)/scan
SCAN_MACROS := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv
SCAN_CHECK = scripts/scan_shift --cells $(KIT_DIR)/verilog/stdcell $(addprefix --macro ,$(SCAN_MACROS)) \
  --simulator '$(SCAN_SIM)'
scan_netlist = $(firstword $(wildcard $(BUILD)/$(1)/final.v) $(BUILD)/$(1)/4_cts.v)
lane_group_SCAN_NETLIST ?= $(call scan_netlist,lane_group)
rio_switch_SCAN_NETLIST ?= $(call scan_netlist,rio_switch)

.PHONY: lane_group-scan rio_switch-scan scan-bad-case

lane_group-scan:
	$(SCAN_CHECK) --top lane_group --netlist $(lane_group_SCAN_NETLIST) --out $(SCAN_DIR)/lane_group

# The top's chains 8 to 55 pass through the partitions, so the partition's
# netlist stands in for each lane_group instance.
rio_switch-scan:
	$(SCAN_CHECK) --top rio_switch --netlist $(rio_switch_SCAN_NETLIST) --netlist $(lane_group_SCAN_NETLIST) \
	  --out $(SCAN_DIR)/rio_switch

# BROKEN CHAINS
# Each case breaks one chain of a copy of the partition's netlist, and the
# check must fail on that chain alone. The first cuts a link, so the chain
# no longer traces; the second holds one flop out of shift, which only the
# simulation sees.
SCAN_CASES := tests/cases/scan_link_cut.txt tests/cases/scan_enable_low.txt

scan-bad-case:
	@mkdir -p $(SCAN_DIR)
	@for case in $(SCAN_CASES); do \
	  name=$$(basename $$case .txt); \
	  log=$(SCAN_DIR)/$$name.log; \
	  chain=$$(grep -v "^#" $$case | awk 'NF { print $$1; exit }'); \
	  $(SCAN_CHECK) --top lane_group --netlist $(lane_group_SCAN_NETLIST) --break $$case \
	    --out $(SCAN_DIR)/$$name > $$log 2>&1; \
	  status=$$?; \
	  cat $$log; \
	  failing=$$(awk '/^chain .*FAIL/ { print $$2 }' $$log | tr '\n' ' '); \
	  if [ $$status -eq 0 ] || [ "$$(tail -1 $$log)" != "SCAN FAIL" ] || [ "$$failing" != "$$chain " ]; then \
	    echo "$$case: the scan check did not fail on chain $$chain alone"; exit 1; \
	  fi; \
	  echo "$$case: rejected, chain $$chain named"; \
	done
