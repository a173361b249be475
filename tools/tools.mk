# TOOLS
SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr
EQUIV_EXE := eqcheck
SIM_EXE := poppy

# Every tool run is pinned to this many threads.
THREADS ?= 4

# SYNTHESIS
# Synthesis reads a copy of the sources, which the equivalence check reads
# again, so that both see the same RTL while it is being edited.
# $(1) level, $(2) output folder, $(3) libraries, $(4) LEFs, $(5) RTL files
define synthesize
	rm -rf $(2)/sources && mkdir -p $(2)/sources
	cp $(5) $(2)/sources/
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(3)" SYNTH_LEFS="$(4)" SYNTH_FILES="$(addprefix $(2)/sources/,$(notdir $(5)))" \
	SYNTH_SDC=constraints/$(1).sdc SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	$(SYNTH_EXE) tools/synth.tcl > $(2)/synth.log 2>&1 || (tail -40 $(2)/synth.log; false)
endef

# PLACE AND ROUTE
# The flow's own steps run on laypnr in place of OpenROAD. Its tree builder
# spends skew on timing unless -max_skew bounds it, and aims at a 37.5 ps
# slew at the registers unless -max_slew sets another; both options are its
# own, so the levels' CTS_ARGS take them from here. 30 ps keeps the port
# registers near the mean arrival that the budgets count from, and 50 ps at
# the slow corner stays under sign-off's 60 ps at the typical one.
CTS_TOOL_ARGS := -max_skew 30 -max_slew 50

# Global route settings of laypnr's own, which a level's global route hook
# reads from GRT_TOOL_TCL.
GRT_TOOL_TCL := $(CURDIR)/tools/grt_settings.tcl

# Per-net layers and length bound, for the partition's feedthrough, in a
# proc that the level's global route hook calls.
NET_ROUTING_TCL := $(CURDIR)/tools/net_routing.tcl
# Area pricing of laypnr's setup repair in the ECO after detailed routing,
# which a level's detail route hook reads from ECO_TOOL_TCL.
ECO_TOOL_TCL := $(CURDIR)/tools/eco_settings.tcl
PNR_FLOW_ARGS := OPENROAD_EXE=$(PNR_EXE) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" GRT_TOOL_TCL=$(GRT_TOOL_TCL) \
  NET_ROUTING_TCL=$(NET_ROUTING_TCL) ECO_TOOL_TCL=$(ECO_TOOL_TCL)

# $(1) script, $(2) log; the script reads its inputs from the environment
define pnr_script
	$(PNR_EXE) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 || (tail -40 $(2); false)
endef

# EQUIVALENCE
# The reference leaves out scan_out, which the RTL ties low and the flow
# rewires to the chains; scan_en is held low for the functional compare.
# $(1) level, $(2) work folder, $(3) libraries, $(4) RTL files, $(5) netlist
define equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(3),--lib $(lib)) --remove-port scan_out \
	  --threads $(THREADS) -o $(2)/in/ref.v --findings $(2)/in/ref.findings $(4) > $(2)/ref.log 2>&1
	scripts/drop_port $(5) scan_out $(2)/in/net.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(1)" \
	  "verilog_design2_top: $(1)" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(3),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk]" \
	  "constants: {scan_en: 0}" \
	  "hints: ['$(abspath $(6))']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" > $(2)/job.yaml
	cd $(2) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1 || (tail -40 eqcheck.log; false)
endef

# FOUR-STATE SIMULATION
# One bench run of the RTL with unknown start values, on the simulator that
# keeps x and z. $(1) plusargs, $(2) log
define four_state_sim
	mkdir -p $(dir $(2))
	$(SIM_EXE) sim --timescale 1ns/1ps $(shell scripts/design_files designs/rio_switch.json --bench) \
	  --top switch_tb --seed 1 $(1) +period_ns=0.94117 > $(2) 2>&1 || (tail -20 $(2); false)
	@tail -1 $(2) | grep -qx "BENCH PASS" || (echo "no BENCH PASS in $(2)"; false)
endef

# FOUR-STATE BENCH
# Any other bench in four states, on RTL or on a netlist with the kit's cell
# models (specify blocks left out). The sources come first, so that a bench
# without a timescale takes this one and not that of the cell models. The
# command's own status is returned and the caller judges its log.
# $(1) sources, $(2) file lists, $(3) bench top, $(4) plusargs
four_state_bench = $(SIM_EXE) sim -nospecify --timescale 1ns/1ps --threads $(THREADS) --seed 1 \
  $(1) $(foreach list,$(2),-f $(list)) --top $(3) $(4) +period_ns=0.94117

# SCAN SHIFT SIMULATION
# A netlist with the kit's cell models and no specify blocks, in four states.
# The scan check fills in {files} (a file list) and {top}.
SCAN_SIM := $(SIM_EXE) sim -nospecify --timescale 1ns/1ps --threads $(THREADS) --seed 1 -f {files} --top {top}
