# LEGALIZE BEFORE REPAIR
# A few cells stay over the partitions when global placement stops at its
# overflow target. They are put into rows now, so that repair sizes wires
# from where the cells will stand.
detailed_placement
source $::env(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
