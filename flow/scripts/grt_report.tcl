# The stage's SDC, as the flow wrote it, does not load the helper that the
# report needs to find the mean clock arrival, so the project's SDC is read.
source $::env(PROJECT_DIR)/flow/scripts/level_constraints.tcl
source $::env(PROJECT_DIR)/flow/scripts/stage_report.tcl
stage_report 5_1_grt
