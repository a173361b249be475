include $(PROJECT_DIR)/flow/common.mk

export DESIGN_NAME = lane_group
export DESIGN_NICKNAME = lane_group
export PLATFORM = asap7

# SYNTHESIS
# The netlist and the SDC come from the project's synthesis step.
export SYNTH_NETLIST_FILES = $(LEVEL_DIR)/synth/synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/lane_group.sdc
export CORNER = WC

# LIBRARIES
# Setup is repaired at SS and hold at FF. The SRAM macros have one typical
# view, which serves both corners.
export ASAP7_USE_VT = LVT RVT
export ADDITIONAL_LIBS = $(lane_group_MACRO_LIBS)
export ADDITIONAL_LEFS = $(lane_group_MACRO_LEFS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# A square core for 53% utilization of the synthesized netlist with scan
# flops: about 5,800 um2 of cells and 8,780 um2 of macros on 164.16 um (304
# sites of 0.54 um). The core keeps four rows (1.08 um) to the die edge.
export DIE_AREA = 0 0 166.32 166.32
export CORE_AREA = 1.08 1.08 165.24 165.24
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/dont_use.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl

# PINS
# The bridge band starts 8 um from the left edge, clear of the crossbar pins
# that stand within 30 um of the spine edge's centre.
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/lane_group/pins.tcl
export BRIDGE_BAND_LEFT = 8.0
export CROSSBAR_PINS_HALF_WIDTH = 30.0

# MACROS
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/lane_group/macros.tcl
export MACRO_CHANNEL = 12.0
export ROUTE_TABLE_STRIP = 4.32
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
# 272 bridge registers at half density under the 40 um of the bridge pins
export BRIDGE_REGISTER_DEPTH = 6.48

# TAPS AND GRID
export TAPCELL_TCL = $(PROJECT_DIR)/flow/scripts/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/lane_group/pdn.tcl
export PDN_M5_WIDTH = 0.12
export PDN_M5_SPACING = 0.072
export PDN_M5_SPAN = 0.312
export PDN_M5_PITCH = 5.4
# At an offset of 0.3 um a strap crossed the pin edge of the second bank,
# and its vias down to the bank's supply bars stood 37 nm from the router's
# wires into the pins (M4 spacing is 40 nm; drc of rio_switch_route_4). At
# 0.12 um every strap keeps 60 nm or more from each macro's pin edge, and the
# floorplan check holds each supply via 40 nm from the pins.
export PDN_M5_OFFSET = 0.12

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS = 8

# TIMING REPAIR
# Hold inside the partition reads 4 to 6 ps worse in flat timing than alone,
# and an SRAM data pin kept 8.1 ps flat after a repair to 8 ps
# (lane_group_route_10), so it is repaired to 10 ps.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 0

# CLOCK TREE
# The tree grows from the clk pin at the spine edge, from LVT buffers, with
# the skew bound and slew aim of tools/tools.mk. The SRAM clock pins, or
# the clock gates in front of them, are hung on the register tree after it
# is built. Timing is repaired in the hook, with the SDC read again behind
# the tree.
export LEVEL_SDC := $(SDC_FILE)
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/cts_repair.tcl
export CTS_DETACHED_MACROS = fakeram*
export MACRO_LEAF_CELL = BUFx16f_ASAP7_75t_L
# The gate in front of each SRAM drives the macro's 25 fF clock pin, which
# takes the largest kit gate to stay under 60 ps of slew at the typical
# corner. A gate more than 5 um from its pin is moved to it.
export MACRO_GATE_CELL = ICGx8DC_ASAP7_75t_L
export MACRO_GATE_REACH = 5.0
export CTS_ARGS = $(CTS_TOOL_ARGS) \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export RELEASED_REGIONS = macro_channel_*

# GLOBAL ROUTE
# Feedthrough cells stand within this reach of their bit's pin slot.
export FEEDTHROUGH_SLOT_REACH = 1.0
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/lane_group/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/lane_group/global_route_guides.tcl

# DETAILED ROUTE
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/dont_use.tcl
# Setup is brought to this margin on the extracted partition, by sizing, as
# an ECO at the end of the stage (flow/lane_group/detail_route.tcl). On the
# routed layout of lane_group_route_15 the ECO's extraction read setup
# 6.1 ps and hold 4.2 ps under sign-off (+7.3 and +5.1 against +13.4 and
# +9.3 ps), so the setup margin is the 30 ps aimed at plus 5, and the ECO's
# hold repair, which only mends what its sizing breaks, works to no margin.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/lane_group/detail_route.tcl
export ECO_SETUP_MARGIN = 35
export ECO_HOLD_MARGIN = 0
# A hold buffer on a path under the setup margin goes if the path keeps this
# much hold at FF on the flow's extraction, the margin of the repair before
# routing.
export ECO_SPARE_HOLD_FLOOR = 10
