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
# is the time outside the partition, derived in doc/budgets.rst.
set outside [at_mean_arrival clk]

proc set_port_budget {patterns late} {
  global outside
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs] > 0} {
    set_input_delay {*}$outside -max $late $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs] > 0} {
    set_output_delay {*}$outside -max $late $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

if {$sdc_mode eq "shift"} {
  # 35% of the shift period on every port
  set_port_budget {lane_* bridge_* xbar_* cfg_* scan_* rst_n} 1750
} else {
  # PCS lanes, pins on the die edge beside the partition. The top's 330 ps
  # plus its port buffer and wire.
  set_port_budget {lane_*} 370

  # Host bridge bus at the outer edge
  set_port_budget {bridge_outer_*} 470

  # Register to register across the spine
  set_port_budget {bridge_spine_* xbar_* cfg_* rst_n} 500

  # Scan ports, from and to the spine
  set_port_budget {scan_*} 500
}

# HOLD AT THE BRIDGE INPUTS
# The flow repairs port hold against the mean clock arrival of its own
# estimate, which lies 27 to 52 ps later at global route than on the
# extracted layout. The bridge registers at the west end of the spine strip
# are clocked about 30 ps after the mean, and their long inputs from the
# outer edge carry no other delay. In the flow these inputs may change 15 ps
# before the mean arrival, so that repair leaves them that much more hold.
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$outside -min -15 [get_ports -filter "direction == input" bridge_outer_*]
}
