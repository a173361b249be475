# DONT-USE LIST
source $::env(PROJECT_DIR)/flow/scripts/dont_use.tcl

# TOOL SETTINGS
# Repair would buffer the nets into and over the partitions against
# crosstalk, which no limit asks for. The layout tool's own switch for that
# stands in GRT_TOOL_TCL.
if {[info exists ::env(GRT_TOOL_TCL)]} {
  source $::env(GRT_TOOL_TCL)
}

# ROUTING LAYERS
# The spine's buses run east and west, so only the horizontal layers (M2, M4,
# M6) overflow, at the crossbar columns in the middle of the spine. M4 and M6
# keep less in reserve there, M2 keeps the flow's share for pin access.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15

# PARTITION CLOCKS ON GLOBAL ROUTES
# The top's registers are reached through long hops of the tree, which come
# out slower on their global routes than on the placement estimate that the
# clock tree stage aligned the partitions with. The partitions' clk pins hang
# near the root and hardly move, so the top's registers end up later than
# the partitions' (by 42 ps at the slow corner and 34 ps at the fast one in
# run rio_switch_grt_2), and every path out of a partition fails hold. Delay
# buffers on the clk pins are added again from a first global route, before
# the flow's own route and repair.
source $::env(PROJECT_DIR)/flow/scripts/level_constraints.tcl
global_route
estimate_parasitics -global_routing
source $::env(PROJECT_DIR)/flow/scripts/block_clocks.tcl
align_block_clocks {global_route -start_incremental} \
  {detailed_placement; global_route -end_incremental; estimate_parasitics -global_routing}
