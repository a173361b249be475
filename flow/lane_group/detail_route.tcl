# SETUP MARGIN ON THE ROUTED PARTITION
# An ECO on the routed database, run as the last step of the routing stage.
# Repair before routing works to no setup margin on estimated parasitics, so
# the margin left at sign-off is whatever the layout leaves on its worst
# path. The clock gates of release 1.2 moved the partition's cells, and its
# bridge output to the spine edge ended at -1.9 ps in the flow's own
# extraction (lane_group_route_25), against +35.3 ps in release 1.1.
#
# Here the routed partition is extracted with the flow's rules. Spare hold
# buffers come out of the paths under ECO_SETUP_MARGIN, then cells on those
# paths are resized or swapped, with no other buffer added or taken out, so
# the feedthrough cells and port buffers stay where they are.
# Hold is repaired where the sizing broke it, the changed cells are
# legalized, and their nets are routed again. The stage's first hook sets the
# dont-use list too; without it the hold repair turned 754 hold buffers into
# HB delay cells (lane_group_route_19).
set_dont_use $::env(DONT_USE_CELLS)

define_process_corner -ext_model_index 0 X

# The port budgets count from the mean clock arrival at the registers when
# the SDC is read, so it is read again on each extraction. Read before the
# extraction, it left the ECO blind to a scan input path that sign-off put
# at +24.8 ps (lane_group_route_22).
proc routed_parasitics {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  source $::env(PROJECT_DIR)/flow/scripts/level_constraints.tcl
}

proc eco_route {} {
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
  routed_parasitics
}

routed_parasitics
puts "Before the ECO:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SPARE HOLD BUFFERS
# Hold repair before routing, on estimated parasitics, leaves more delay than
# some port paths need once routed: on lane_group_route_20
# bridge_outer_in[14] kept +20.3 ps of setup at sign-off behind eight hold
# buffers. On each path under ECO_SETUP_MARGIN, the hold buffer whose removal
# leaves the most hold at the fast corner goes, if the path keeps
# ECO_SPARE_HOLD_FLOOR of hold. One buffer a path a round, since the paths
# are timed again between rounds.
proc early_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene fast $pin
  set text [sta::redirect_string_end]
  if {![regexp {r ([-0-9.]+):[-0-9.]+ f ([-0-9.]+):} $text -> rise fall]} {
    error "no early arrival at $pin: $text"
  }
  expr {min($rise, $fall)}
}

proc remove_spare_hold_buffers {} {
  set removed {}
  set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SETUP_MARGIN)]
  foreach path $paths {
    set best {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {![string match hold* $name] || $name in $removed} continue
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set hold [get_property [find_timing_paths -path_delay min -through $pin -scene fast] slack]
      set left [expr {$hold - ([early_arrival $pin] - [early_arrival $input])}]
      if {$left >= $::env(ECO_SPARE_HOLD_FLOOR) && ($best eq {} || $left > [lindex $best 1])} {
        set best [list $name $left]
      }
    }
    if {$best ne {}} {
      lappend removed [lindex $best 0]
    }
  }
  if {[llength $removed] > 0} {
    remove_buffers {*}$removed
  }
  puts "Spare hold buffers removed: [llength $removed]"
  return [llength $removed]
}

for {set round 0} {$round < 3} {incr round} {
  global_route -start_incremental
  if {[remove_spare_hold_buffers] == 0} {
    global_route -end_incremental
    break
  }
  eco_route
}

# SIZING
# The router's own pricing of area against slack stands in ECO_TOOL_TCL.
global_route -start_incremental
if {[info exists ::env(ECO_TOOL_TCL)]} {
  source $::env(ECO_TOOL_TCL)
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup,swap,vt_swap -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
eco_route

puts "After the ECO:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {[repair_antennas]} {
  detailed_route {*}$::all_args
}
file delete $::env(RESULTS_DIR)/5_2_route_eco.spef
