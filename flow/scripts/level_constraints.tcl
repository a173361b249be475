# The project's SDC, read behind the built tree, so that the port budgets
# count from the mean clock arrival at the registers.
set ::clock_tree_built 1
uplevel #0 [list read_sdc $::env(LEVEL_SDC)]
set_propagated_clock [all_clocks]
