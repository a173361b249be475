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
  # Cut from 941.17 ps, so that setup fails in flat timing
  set period 880.0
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

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers.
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
  set_port_budget {lane_* bridge_* scan_* rst_n} 1750
} else {
  # PCS lanes and the group widths
  set_port_budget {lane_*} 330

  # Host bridge bus and reset
  set_port_budget {bridge_* rst_n} 470

  # Scan ports
  set_port_budget {scan_*} 330
}
