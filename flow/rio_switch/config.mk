include $(PROJECT_DIR)/flow/common.mk

export DESIGN_NAME = rio_switch
export DESIGN_NICKNAME = rio_switch
export PLATFORM = asap7

# SYNTHESIS
# The netlist comes from the project's synthesis step, with lane_group as a
# hardened block.
export SYNTH_NETLIST_FILES = $(LEVEL_DIR)/synth/synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/rio_switch.sdc
export CORNER = WC

# LIBRARIES
# The partition enters by its abstract and by timing views written from its
# database at PARTITION_STAGE, with scan_en at 0 so that no scan arc looks like
# a functional path. The flow and sign-off read them in both modes.
PARTITION_VIEWS ?= $(PROJECT_DIR)/build/lane_group/views
export ASAP7_USE_VT = LVT RVT
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/lane_group.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/lane_group_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/lane_group_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/lane_group_fast.lib

# The GDS merges the routed partition's own GDS.
export ADDITIONAL_GDS = $(PARTITION_GDS)

# FLOORPLAN
# The die follows from the partition's outline, the channels between
# partitions, the spine and the strip at each die edge.
export TOP_CHANNEL = 12
export TOP_SPINE = 56
export TOP_EDGE = 4.5
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/rio_switch/die.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl

# PARTITIONS
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/rio_switch/block_place.tcl
# Rows stop more than half a channel from a partition's side, so the channels
# between partitions and the strips beside the outer columns hold no rows.
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 6.48
export MACRO_ROWS_HALO_Y = 0.54

# TAPS AND GRID
export TAPCELL_TCL = $(PROJECT_DIR)/flow/scripts/tapcell.tcl
export POST_TAPCELL_TCL = $(PROJECT_DIR)/flow/rio_switch/edge_rows.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/rio_switch/pdn.tcl
# M7 straps of each net every 5.4 um. At 10.8 um the partitions' current,
# spread along their M6 pins, dropped 1.01% on VSS from the chip's feed
# points to the pins of u_lg1, over the share of 1.0% that the top had then.
export TOP_M7_PITCH = 5.4
export TOP_M7_OFFSET = 2.7

# PINS AND SPINE
# Pins are placed once the grid stands, so that ports on the north and south
# edges keep clear of its M5 straps.
export POST_PDN_TCL = $(PROJECT_DIR)/flow/rio_switch/post_pdn.tcl
export TOP_REGION_DENSITY = 0.3

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS = -overflow 0.05
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/rio_switch/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/rio_switch/detail_place.tcl
export SCAN_CHAINS = 8

# TIMING REPAIR
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15

# CLOCK TREE
# The tree runs from clk on the west edge along the spine to the top's
# registers and to each partition's clk pin. The partition's timing view
# gives its insertion delay, which the tree balances against.
export LEVEL_SDC := $(SDC_FILE)
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/cts_repair.tcl
# No wire of the tree runs longer than 50 um between two of its cells. The
# top's registers wait behind the partitions' own trees, and hops of 100 to
# 200 um came out up to 30 ps slower on their global routes than estimated,
# while their delay hardly scales from the slow corner to the fast one.
export CTS_ARGS = $(CTS_TOOL_ARGS) -distance_between_buffers 50 \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1

# The builder balances against the latest register of the partition. The
# partition's clk pin then moves up the tree, takes delay buffers, and its
# driver a size, until the partition's mean arrival, from the insertion delay
# that the view run writes for each corner, is aligned with the top's
# (flow/scripts/block_clocks.tcl).
export BLOCK_INSERTION_FILES = slow $(PARTITION_VIEWS)/lane_group_slow.insertion \
  fast $(PARTITION_VIEWS)/lane_group_fast.insertion
export BLOCK_CLOCK_CELL = BUFx4f_ASAP7_75t_L
export BLOCK_CLOCK_SIZES = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R \
  BUFx16f_ASAP7_75t_R
export BLOCK_CLOCK_STEP = 20

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/rio_switch/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/grt_report.tcl

# DETAILED ROUTE
# The partitions' clocks are aligned once more on the extracted top, as an
# ECO at the end of the stage.
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/dont_use.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/rio_switch/detail_route.tcl
# Margins of the steps that end the ECO, on the extracted top. Sign-off read
# the worst setup 11 ps under the flow's own extraction on rio_switch_route_13
# (-1.2 against +10.0 ps), so the setup margin covers that.
export ECO_SETUP_MARGIN = 25
export ECO_HOLD_MARGIN = 15
# Partition pins joined to the core's ports. The partition repairs the hold
# of their inputs inside, and the top keeps only its port buffers and wire
# on them, sized among the fast cells (doc/budgets.rst).
export ECO_BUDGET_PINS = lane_* bridge_outer_* scan_*
export ECO_BUDGET_BUFFERS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
# Crossbar outputs of the partitions and their budgets in ps, those of the
# partition's SDC in the functional mode (doc/budgets.rst), which the last
# repair of the ECO holds the hops behind them to.
export ECO_OUTPUT_BUDGETS = xbar_tx_* 555 xbar_rx_* 540
export ECO_SETUP_UNCERTAINTY = 30
export BLOCK_EARLY_INSERTION = $(PARTITION_VIEWS)/lane_group_slow.early_insertion
# Buffers between a core port and a partition pin are sized on paths under
# this margin, among these cells.
export ECO_SIZING_MARGIN = 40
export ECO_PORT_BUFFERS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R \
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
