set mode $::env(GATES_MODE)
set corner $::env(GATES_CORNER)
switch -- $corner {
  slow { set check setup }
  fast { set check hold }
  default {
    puts "FAIL corner $corner is neither slow nor fast"
    exit 1
  }
}
if {$mode ni {func shift}} {
  puts "FAIL mode $mode is neither func nor shift"
  exit 1
}

foreach lib $::env(GATES_LIBS) {
  read_liberty $lib
}
read_db $::env(GATES_DB)
if {[sta::unit_scale time] != 1e-12} {
  puts "FAIL time unit is [sta::unit_scale_suffix time], not ps"
  exit 1
}

# PARASITICS
# A routed level brings its extracted parasitics, a placed one is timed on
# wires estimated from the placement. Both come before the SDC, whose port
# budgets count from the mean clock arrival at the registers.
if {$::env(GATES_SPEF) ne ""} {
  read_spef $::env(GATES_SPEF)

  # Drivers on open nets, such as the adders' unused carry outputs and the
  # bridge outputs of the outer partitions, carry no wire. Only loaded
  # drivers without parasitics count against the SPEF.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "FAIL parasitic annotation report not understood: $annotation"
    exit 1
  }
  set loaded 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      puts "FAIL unannotated driver not found: $name"
      exit 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr loaded
    }
  }
  set nets [llength [get_nets *]]
  puts "annotation: [expr {$unannotated + $partial}] drivers without full parasitics, $loaded of them loaded, $nets nets"
  if {$loaded > 0.01 * $nets} {
    puts "FAIL parasitics missing on $loaded loaded drivers"
    exit 1
  }
} else {
  set unplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced > 0} {
    puts "FAIL $unplaced instances not placed"
    exit 1
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "annotation: estimated from placement"
}

# CONSTRAINTS
set ::SIGNOFF_MODE $mode
set ::clock_tree_built [expr {$::env(GATES_CLOCK) eq "propagated"}]
read_sdc $::env(GATES_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
puts "mode $mode, corner $corner, $::env(GATES_CLOCK) clock"
if {$check eq "setup"} {
  report_worst_slack -max -digits 1
} else {
  report_worst_slack -min -digits 1
}

# ENABLE PINS
# Every instance of an integrated clock gate, whatever its name. A gate
# without an enable pin, or with one on no net, is written "missing".
set property [expr {$check eq "setup" ? "slack_max" : "slack_min"}]
set out [open $::env(GATES_OUT) w]
puts $out "gate\tmode\tcorner\tcheck\tslack_ps"
set gates 0
set timed 0
set missing 0
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  incr gates
  set gate [get_full_name $cell]
  set pin [sta::find_pin $gate/ENA]
  if {$pin eq "NULL" || $pin eq "" || [llength [get_nets -quiet -of_objects $pin]] == 0} {
    puts $out "$gate\t$mode\t$corner\t$check\tmissing"
    puts "missing enable pin $gate/ENA"
    incr missing
    continue
  }
  set slack [get_property $pin $property]
  if {[string is double -strict $slack] && abs($slack) < 1e20} {
    puts $out [format "%s\t%s\t%s\t%s\t%.1f" $gate $mode $corner $check $slack]
    incr timed
  } else {
    puts $out "$gate\t$mode\t$corner\t$check\tunconstrained"
  }
}
close $out
puts "gates $gates, timed $timed, unconstrained [expr {$gates - $timed - $missing}], missing $missing"
if {$gates == 0} {
  puts "FAIL no clock gate in the layout"
  exit 1
}
if {$missing > 0} {
  puts "FAIL $missing enable pins missing"
  exit 1
}
