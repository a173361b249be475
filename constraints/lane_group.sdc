source /opt/signoff/sdc.tcl

# MODE
# Sign-off names the mode. The flow gives none and runs the functional clock
# with scan_en free, so that the shift paths get hold repair as well.
set sdc_mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}

# CLOCK
if {$sdc_mode eq "shift"} {
  set period 5000.0
} else {
  set period 941.17
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# CASE ANALYSIS
# scan_en is held low in functional operation and high through a shift.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# In the flow scan_en stays free for hold repair of the chains, but its setup
# is not timed at the functional period. It changes only between shift and
# capture, while the tester holds the clock for at least one shift period.
if {$sdc_mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% both ways.
# Their setup and hold times both grow.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers. Each late delay
# is the time outside the partition, and each early delay the earliest
# change before the mean, derived in doc/budgets.rst.
set outside [at_mean_arrival clk]

proc set_port_budget {patterns input output {early 0}} {
  global outside
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs] > 0} {
    set_input_delay {*}$outside -max $input $inputs
    set_input_delay {*}$outside -min $early $inputs
  }
  if {[llength $outputs] > 0} {
    set_output_delay {*}$outside -max $output $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# Inputs from the core's ports may change before the mean by the top's clock
# entry and hold margin, less the top's port buffer, which the partition
# repairs inside. The bridge's port buffer drives the long net to the
# bridge registers, and that takes 13 ps of it.
set port_early -45
set bridge_early -30

if {$sdc_mode eq "shift"} {
  # The top's 35% of the shift period plus its measured port paths
  set_port_budget {lane_*} 1810 1870 $port_early
  set_port_budget {bridge_outer_*} 1805 1875 $bridge_early
  set_port_budget {scan_*} 1940 1905 $port_early
  set_port_budget {bridge_spine_* xbar_* cfg_* rst_n} 1750 1750
} else {
  # PCS lanes, pins on the die edge beside the partition
  set_port_budget {lane_*} 390 450 $port_early

  # Host bridge bus at the outer edge
  set_port_budget {bridge_outer_*} 525 595 $bridge_early

  # Register to register across the spine. The crossbar outputs carry the
  # measured hop to the stations.
  set_port_budget {bridge_spine_* cfg_* rst_n} 500 500
  set_port_budget {xbar_rx_*} 500 540
  set_port_budget {xbar_tx_*} 500 555

  # Scan chains, joined to the core's scan ports at the top
  set_port_budget {scan_*} 520 490 $port_early
}

# HOLD AT THE PORTS IN THE FLOW
# The flow repairs port hold against the mean clock arrival of its own
# estimate, which lies 27 to 52 ps later at global route than on the
# extracted layout, and the long nets from the bridge and scan inputs lost
# up to 23 ps of hold between global route and extraction. In the flow
# these inputs may change 15 ps earlier still, and the lane inputs, which
# sign-off read 2.2 ps under the flow, 5 ps earlier, so that repair leaves
# them that much more hold.
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$outside -min [expr {$bridge_early - 15}] [get_ports -filter "direction == input" bridge_outer_*]
  set_input_delay {*}$outside -min [expr {$port_early - 15}] [get_ports -filter "direction == input" scan_*]
  set_input_delay {*}$outside -min [expr {$port_early - 5}] [get_ports -filter "direction == input" lane_*]
}
