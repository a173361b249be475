source $::env(PROJECT_DIR)/flow/rio_switch/pins.tcl
source $::env(PROJECT_DIR)/flow/rio_switch/spine.tcl
