# Timing of the paths through given pins of a routed level, at one corner,
# on its extracted parasitics, for the run records.
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_IN)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
read_spef $::env(REPORT_SPEF)
set_propagated_clock [all_clocks]

set pins [get_pins $::env(REPORT_THROUGH)]
puts "paths through [llength $pins] pins matching $::env(REPORT_THROUGH)"
report_checks -path_delay max -through $pins -format full_clock_expanded -digits 1
report_checks -path_delay max -through $pins -group_path_count 8 -endpoint_path_count 1 -format end -digits 1
