# PARTITION CLOCKS ON THE ROUTED TOP
# An ECO on the routed database, run as the last step of the routing stage.
# The clock tree and global route stages align the partitions' clocks with
# the top's on estimated parasitics, which the extraction does not confirm:
# on rio_switch_route_6 the top's mean clock arrival at the slow corner fell
# from 671 ps (global routes) to 616 ps (extracted), a partition's clk pin only
# from 349 to 310 ps, so every partition came 8 to 19 ps late on average over
# the corners, and the port skew across the levels failed.
#
# Here the routed top is extracted with the flow's rules, and the alignment of
# flow/scripts/block_clocks.tcl runs again on those parasitics. Each change
# is an incremental global route, a legalization and an incremental
# detailed route, after which the top is extracted again.
source $::env(PROJECT_DIR)/flow/scripts/level_constraints.tcl
source $::env(PROJECT_DIR)/flow/scripts/block_clocks.tcl

define_process_corner -ext_model_index 0 X

proc routed_parasitics {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  write_spef $spef
  foreach corner [block_clock_corners] {
    read_spef -corner $corner $spef
  }
}

proc eco_route {} {
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
  routed_parasitics
}

routed_parasitics
align_block_clocks {global_route -start_incremental} eco_route

# Rerouted clock nets can break the antenna rules again.
if {[repair_antennas]} {
  detailed_route {*}$::all_args
}
file delete $::env(RESULTS_DIR)/5_2_route_eco.spef
