# laypnr's setup repair stops where a step costs more area than its slack
# is worth (RSZ-9933). On the routed partition and top of release 1.2 it
# stopped with 116% and 539% of the cells' area still free, so the ECO after
# detailed routing prices 1% of the period at 20% of area.
set_opt_config -area_per_period 20
