foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_IN)
set ::SIGNOFF_MODE $::env(SLACK_MODE)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
read_spef $::env(SLACK_SPEF)
set_propagated_clock [all_clocks]

# A few loaded drivers without parasitics (ties, clock delay cells) are
# normal, as in flat timing; more than 1% of the nets means the wrong SPEF.
# Drivers of open nets, such as the bridge outputs of the outer partitions,
# carry no wire.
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
puts "annotation: [expr {$unannotated + $partial}] of $nets drivers without full parasitics, $loaded of them loaded"
if {$loaded > 0.01 * $nets} {
  puts "FAIL parasitics missing on $loaded loaded drivers"
  exit 1
}
report_worst_slack -max -digits 1
report_checks -path_delay max -format end -group_path_count 3 -digits 1

# PIN SLACK
# One line a pin: its worst setup slack in ps, "unconstrained" where no
# timed path passes it, "missing" where the layout has no such pin.
set names [open $::env(SLACK_PINS)]
set out [open $::env(SLACK_OUT) w]
set timed 0
set missing 0
while {[gets $names name] >= 0} {
  if {$name eq ""} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    puts $out "$name\tmissing"
    incr missing
    continue
  }
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e20} {
    puts $out [format "%s\t%.1f" $name $slack]
    incr timed
  } else {
    puts $out "$name\tunconstrained"
  }
}
close $out
close $names
puts "pins timed $timed, missing $missing"
