# Cell-by-cell paths through partition pins in the flat design, for the run
# records of the port budgets. Loads both levels as the flat timing does.
set mode $::env(FLAT_MODE)
set top $::env(TOP_LEVEL)
set partition $::env(PARTITION_LEVEL)

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -no_black_boxes $top]} {
  puts "TRACE FAIL link"
  exit 1
}
read_spef $::env(TOP_SPEF)
foreach instance [get_cells -filter "ref_name == $partition" *] {
  read_spef -path [get_full_name $instance] $::env(PARTITION_SPEF)
}

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set srams [get_lib_cells -quiet */fakeram*]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams
set_timing_derate -early 1.10 -cell_check $srams
set_timing_derate -late 1.10 -cell_check $srams

# CLOCK ENTRY
# The mean early and late arrival over each level's registers (SRAMs left
# out), and the early and late arrival at each partition's clock pin.
set means {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match fakeram* [get_property $cell ref_name]]} continue
  set level [lindex [split [get_full_name $pin] /] 0]
  if {![string match u_lg* $level] || [llength [split [get_full_name $pin] /]] < 3} {
    set level top
  }
  if {![dict exists $means $level]} {
    dict set means $level {early 0.0 late 0.0}
  }
  dict incr count $level
  dict set means $level early [expr {[dict get $means $level early] + [get_property $pin arrival_min_rise]}]
  dict set means $level late [expr {[dict get $means $level late] + [get_property $pin arrival_max_rise]}]
}
dict for {level sums} $means {
  set number [dict get $count $level]
  set entry ""
  if {$level ne "top"} {
    set clock_pin [get_pins $level/clk]
    set entry [format " clk pin early %.1f late %.1f" \
      [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise]]
  }
  puts [format "CLOCK %s registers %d mean early %.1f late %.1f%s" $level $number \
    [expr {[dict get $sums early] / $number}] [expr {[dict get $sums late] / $number}] $entry]
}

foreach name $::env(TRACE_PINS) {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    puts "TRACE FAIL no pin $name"
    continue
  }
  foreach delay {max min} {
    puts "TRACE $name $delay"
    report_checks -path_delay $delay -through $pin -format full_clock_expanded \
      -fields {input_pin slew cap fanout} -digits 1
  }
}
puts "TRACE DONE"
