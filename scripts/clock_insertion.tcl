set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(TOP_LEVEL)
set partition $::env(PARTITION_LEVEL)

proc fail {reason} {
  puts "FAIL $reason"
  puts "INSERTION FAIL"
  exit 1
}

# INPUTS
if {$mode ni {func shift} || $corner ni {slow fast}} {
  fail "unknown mode $mode or corner $corner"
}
foreach name {TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF FLAT_SDC INSERTION_TABLE} {
  if {![info exists ::env($name)]} {
    fail "missing input $name"
  }
  puts "input $name $::env($name)"
  if {$name ne "INSERTION_TABLE" && ![file readable $::env($name)]} {
    fail "missing input $name ($::env($name))"
  }
}

if {[catch {

  # LINK
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(PARTITION_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  if {![link_design -no_black_boxes $top]} {
    error "$top has cells in no library and no netlist"
  }
  set instances [lsort [lmap instance [get_cells -filter "ref_name == $partition" *] { get_full_name $instance }]]
  if {[llength $instances] == 0} {
    error "no $partition instance in $top"
  }

  # PARASITICS
  read_spef $::env(TOP_SPEF)
  foreach instance $instances {
    read_spef -path $instance $::env(PARTITION_SPEF)
  }
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "parasitic annotation report not understood: $annotation"
  }
  set nets [llength [get_nets -hierarchical *]]
  set share [expr {100.0 * ($unannotated + $partial) / $nets}]
  puts [format "annotation %d unannotated and %d partly annotated drivers of %d nets (%.2f%%)" \
    $unannotated $partial $nets $share]
  if {$share > 1.0} {
    error [format "parasitics missing on %.2f%% of the nets" $share]
  }

  # CONSTRAINTS
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]

  # ARRIVALS
  # Rising-edge arrivals midway between early and late, as the port budgets
  # take them.
  proc midway {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
  }

  # Late less early: what the derates and the slews of each view take from
  # the part of the tree that a launch and a capture do not share.
  proc spread {pin} {
    expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}
  }

  # A partition's clock is taken at the cells that its clk pin drives inside
  # it, because a hierarchical pin has no arrival of its own and the tool
  # gives it the driver's or the load's.
  proc entry_arrival {instance} {
    set loads [get_pins -quiet -of_objects [get_nets $instance/clk] -filter "direction == input"]
    if {[llength $loads] == 0} {
      error "no cell on the clk net inside $instance"
    }
    set sum 0.0
    set spread_sum 0.0
    foreach load $loads {
      set sum [expr {$sum + [midway $load]}]
      set spread_sum [expr {$spread_sum + [spread $load]}]
    }
    list [expr {$sum / [llength $loads]}] [expr {$spread_sum / [llength $loads]}]
  }

  # Flops only: the SRAM clock pins hang on the same tree but are no
  # registers of the port budgets.
  set arrivals {}
  set spreads {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} continue
    set head [lindex [split [get_full_name $pin] /] 0]
    set level [expr {$head in $instances ? $head : "top"}]
    dict lappend arrivals $level [midway $pin]
    dict lappend spreads $level [spread $pin]
  }
  foreach level [list top {*}$instances] {
    if {![dict exists $arrivals $level]} {
      error "no register clocked by clk in $level"
    }
  }

  set table [open $::env(INSERTION_TABLE) w]
  puts $table [format "%-6s %-6s %-6s %9s %10s %11s %8s %8s %8s %10s %10s" level mode corner registers clk_pin_ps pin_to_mean mean_ps min_ps max_ps pin_spread spread_ps]
  foreach level [list top {*}$instances] {
    set times [dict get $arrivals $level]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set spread_list [dict get $spreads $level]
    if {$level eq "top"} {
      set pin_time [midway [get_ports clk]]
      set pin_spread [spread [get_ports clk]]
    } else {
      lassign [entry_arrival $level] pin_time pin_spread
    }
    puts $table [format "%-6s %-6s %-6s %9d %10.1f %11.1f %8.1f %8.1f %8.1f %10.1f %10.1f" $level $mode $corner [llength $times] \
      $pin_time [expr {$mean - $pin_time}] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      $pin_spread [expr {[tcl::mathop::+ {*}$spread_list] / [llength $spread_list]}]]
  }
  close $table

} message]} {
  fail "error: $message"
}

puts "INSERTION DONE"
