# Reads a stage's database with the slow corner, checks what the flow must
# never pass, and prints the placed timing.
set failures {}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_IN)
set block [ord::get_db_block]

# CONSTRAINTS
# Every get_* of the SDC must find something, which the checking procs below
# record while the file is read.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command original_$command
  proc $command {args} [string map [list @COMMAND@ $command] {
    set found [original_@COMMAND@ {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      global unmatched
      lappend unmatched "@COMMAND@ $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename original_$command $command
}
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

source $::env(KIT_DIR)/setRC.tcl
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
with_output_to_variable setup_report { check_setup -unconstrained_endpoints -verbose }
if {[regexp {(\d+) unconstrained endpoints} $setup_report -> count] && $count > 0} {
  lappend failures "$count unconstrained endpoints"
}

# MACROS
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] lies outside the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "illegal placement: $message"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend failures "$net_name grid is not connected: $message"
  }
}

# TIMING AT THE SLOW CORNER
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_design_area

# VERDICT
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
  error "[llength $failures] flow checks failed"
}
puts "PASS: flow checks of $::env(DB_IN)"
