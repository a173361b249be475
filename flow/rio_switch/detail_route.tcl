# PARTITION CLOCKS ON THE ROUTED TOP
# An ECO on the routed database, run as the last step of the routing stage.
# The clock tree and global route stages align the partitions' clocks with
# the top's on estimated parasitics, which the extraction does not confirm:
# on rio_switch_route_6 the top's mean clock arrival at the slow corner fell
# from 671 ps (global routes) to 616 ps (extracted), a partition's clk pin only
# from 349 to 310 ps, so every partition came 8 to 19 ps late on average over
# the corners, and the port skew across the levels failed.
#
# Here the routed top is extracted with the flow's rules, and the alignment of
# flow/scripts/block_clocks.tcl runs again on those parasitics. Each change
# is an incremental global route, a legalization and an incremental
# detailed route, after which the top is extracted again.
source $::env(PROJECT_DIR)/flow/scripts/level_constraints.tcl
source $::env(PROJECT_DIR)/flow/scripts/block_clocks.tcl

define_process_corner -ext_model_index 0 X

proc routed_parasitics {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  write_spef $spef
  foreach corner [block_clock_corners] {
    read_spef -corner $corner $spef
  }
}

proc eco_route {} {
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
  routed_parasitics
}

routed_parasitics
align_block_clocks {global_route -start_incremental} eco_route

# PORT REGISTERS
# The first registers behind the core's inputs and the last before its
# outputs (the scan chains' ends, the width capture, the reset pin's stage)
# must reach their mean clock arrival within sign-off's port skew bar. A chain end
# on a gated branch can come late: on rio_switch_route_33,
# u_maintenance.cfg_req_port[10], the head of chain 7 behind the maintenance
# unit's request gate, arrived 53.5 ps after the mean at SS against a bar of
# 47.1 ps. A port register later than 30 ps after the mean at the
# slow corner leaves its leaf net for the net that feeds the leaf buffer,
# one level a round, and a move that leaves it no nearer is undone. scan_en
# reaches every register, so it marks none.
set ::port_skew_limit 30
proc port_registers {} {
  set inputs [lmap port [all_inputs -no_clocks] {expr {[get_full_name $port] eq "scan_en" ? [continue] : $port}}]
  set cells {}
  foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
    if {[string first / [get_full_name $pin]] >= 0} {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[string first / [get_full_name $pin]] >= 0} {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  set registers {}
  foreach cell $cells {
    set name [string map {\\ ""} [get_full_name $cell]]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
      dict set registers $name [get_pins -of_objects $cell -filter "name == CLK"]
    }
  }
  return $registers
}

proc port_register_offsets {registers} {
  set sum 0.0
  dict for {name pin} $registers {
    dict set arrival $name [pin_clock_midway $pin slow]
    set sum [expr {$sum + [dict get $arrival $name]}]
  }
  set mean [expr {$sum / [dict size $registers]}]
  dict map {name value} $arrival {expr {$value - $mean}}
}

proc raise_register_clock {name} {
  set iterm [[[ord::get_db_block] findInst $name] findITerm CLK]
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {![info exists driver] || ![string match "BUF*" [[$driver getMaster] getName]]} {
    return ""
  }
  set parent [[$driver findITerm A] getNet]
  if {$parent eq "NULL" || [llength [$parent getBTerms]] > 0} {
    return ""
  }
  $iterm disconnect
  $iterm connect $parent
  return $net
}

proc align_port_registers {} {
  set registers [port_registers]
  set done {}
  set left {}
  for {set round 0} {$round < 3} {incr round} {
    set offsets [port_register_offsets $registers]
    set moves {}
    global_route -start_incremental
    dict for {name offset} $offsets {
      if {$offset > $::port_skew_limit && $name ni $done} {
        set net [raise_register_clock $name]
        if {$net eq ""} {
          lappend done $name
        } else {
          lappend moves $name $net $offset
        }
      }
    }
    eco_route
    if {[llength $moves] == 0} {
      break
    }
    set after [port_register_offsets $registers]
    set undo {}
    foreach {name net offset} $moves {
      puts [format "port register %s: %+.1f ps to %+.1f ps from the mean" $name $offset [dict get $after $name]]
      if {abs([dict get $after $name]) >= abs($offset)} {
        lappend undo $name $net
        lappend done $name
      } else {
        lappend left $net
      }
    }
    if {[llength $undo] > 0} {
      global_route -start_incremental
      foreach {name net} $undo {
        set iterm [[[ord::get_db_block] findInst $name] findITerm CLK]
        $iterm disconnect
        $iterm connect $net
      }
      eco_route
    }
  }
  if {[llength $left] > 0} {
    global_route -start_incremental
    remove_unloaded_clock_buffers [lsort -unique $left]
    eco_route
  }
  set offsets [port_register_offsets $registers]
  set worst [lindex [lsort -real -decreasing [lmap value [dict values $offsets] {expr {abs($value)}}]] 0]
  puts [format "Port registers: %d, worst %.1f ps from the mean at the slow corner" [dict size $registers] $worst]
}

align_port_registers

# SPARE HOLD BUFFERS
# Hold repair before routing leaves buffers on port paths into the
# partitions that the extracted top does not need: on rio_switch_route_12,
# bridge_host_rx[91] into u_lg4 missed setup by 2.2 ps at SS through three
# hold buffers and kept 59.4 ps of hold at FF. On every path under the setup
# margin, the hold buffer whose removal leaves the most hold at the fast
# corner goes, if that still clears the hold margin. One buffer a path a
# round, since the paths are timed again between rounds.
proc early_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene fast $pin
  set text [sta::redirect_string_end]
  if {![regexp {r ([-0-9.]+):[-0-9.]+ f ([-0-9.]+):} $text -> rise fall]} {
    error "no early arrival at $pin: $text"
  }
  expr {min($rise, $fall)}
}

proc remove_spare_hold_buffers {search} {
  set floor $::env(ECO_HOLD_MARGIN)
  set removed {}
  foreach path [{*}$search] {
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
      if {$left >= $floor && ($best eq {} || $left > [lindex $best 1])} {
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

proc tight_paths {} {
  find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SETUP_MARGIN)
}

# The partition's port budgets leave the top its port buffer and wire on
# the inputs from the core's ports, and the partition repairs their hold
# inside. A hold buffer on such a path goes whatever its setup, as long as
# the path keeps the hold margin.
proc budget_paths {} {
  set pins [get_pins -quiet -filter "direction == input" \
    [lmap pattern $::env(ECO_BUDGET_PINS) {string cat u_lg*/ $pattern}]]
  if {[llength $pins] == 0} {
    return {}
  }
  find_timing_paths -path_delay max -to $pins -group_path_count 4000 -endpoint_path_count 1
}

proc spare_hold_rounds {search} {
  for {set round 0} {$round < 3} {incr round} {
    global_route -start_incremental
    if {[remove_spare_hold_buffers $search] == 0} {
      global_route -end_incremental
      break
    }
    eco_route
  }
}

spare_hold_rounds tight_paths
spare_hold_rounds budget_paths

# PARTITION OUTPUT BUDGETS
# A partition's output may arrive as late as its budget allows, but its
# timing view gives the arrival of the present layout, which is earlier, so
# the top's repair leaves the hop behind such a pin as slow as the view
# allows. On rio_switch_route_29 the hop from u_lg4's xbar_rx_ready, three
# repeaters in series on a net of about 140 loads, left 15.7 ps less than
# its budget gives the top. For the last repair alone, each output pin under
# ECO_OUTPUT_BUDGETS gets a max delay that takes from the period what its
# arrival lies ahead of the budget. The budget counts from the partition's
# mean early clock arrival at SS, its clk pin's early arrival plus the early
# insertion that its view run writes, as the flat budget check counts.
proc pin_clock_early {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin in $corner: $text"
  }
  return $early
}

proc budget_output_exceptions {} {
  set period [get_property [lindex [all_clocks] 0] period]
  set handle [open $::env(BLOCK_EARLY_INSERTION)]
  set insertion [string trim [read $handle]]
  close $handle
  set exceptions 0
  set means {}
  foreach {pattern budget} $::env(ECO_OUTPUT_BUDGETS) {
    foreach pin [get_pins -quiet -filter "direction == output" u_lg*/$pattern] {
      set name [get_full_name $pin]
      set block [string range $name 0 [expr {[string first / $name] - 1}]]
      if {![dict exists $means $block]} {
        dict set means $block [expr {[pin_clock_early $block/clk slow] + $insertion}]
      }
      set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      set ahead [expr {[dict get $means $block] + $period - $::env(ECO_SETUP_UNCERTAINTY) - $budget - $arrival}]
      if {$ahead > 0} {
        set_max_delay [expr {$period - $ahead}] -through $pin
        incr exceptions
      }
    }
  }
  puts "Output pins held to their budgets: $exceptions"
}

if {[info exists ::env(ECO_OUTPUT_BUDGETS)]} {
  budget_output_exceptions
}

# LAST REPAIR
# The alignment moves each partition's clk pin against the top's registers,
# and the port paths into the partitions feel it first, since each lies
# between its input delay and the partition's setup arc with hold buffers in
# it. Setup and then hold are repaired once more on the extracted parasitics.
# The repair keeps to the dont-use list that the stage's first hook sets.
# Without it, the hold repair of release 1.1 left 115 HB1xp67 and HB2xp67
# delay cells.
global_route -start_incremental
if {[info exists ::env(ECO_TOOL_TCL)]} {
  source $::env(ECO_TOOL_TCL)
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
eco_route

# The last repair resizes cells on the port paths, after which more hold
# buffers turn out spare (124 on rio_switch_route_14).
spare_hold_rounds tight_paths
spare_hold_rounds budget_paths
# PORT PATH BUFFERS
# Repair leaves the buffers between a core port and a partition pin as they
# are: on rio_switch_route_17, lane_tx_ready[20] into u_lg5 kept 3.7 ps of
# setup behind an RVT BUFx2 input buffer at 5.8 fF, where an LVT BUFx4f gave
# 22 ps more and left 15.9 ps of hold at FF. Each buffer on a path from or to
# a core port under the sizing margin takes the cell of ECO_PORT_BUFFERS
# that leaves the path the most setup while its hold at the fast corner
# keeps the hold margin.
proc path_slack {pin delay args} {
  get_property [find_timing_paths -path_delay $delay -through $pin {*}$args] slack
}

proc sizing_paths {} {
  find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SIZING_MARGIN)
}

# Paths between the core's ports and the partition pins under port budgets,
# whatever their slack, since the budget and not the top's slack binds them.
proc budget_port_paths {} {
  set patterns [lmap pattern $::env(ECO_BUDGET_PINS) {string cat u_lg*/ $pattern}]
  set inputs [get_pins -quiet -filter "direction == input" $patterns]
  set outputs [get_pins -quiet -filter "direction == output" $patterns]
  set paths {}
  if {[llength $inputs] > 0} {
    lappend paths {*}[find_timing_paths -path_delay max -from [all_inputs -no_clocks] -to $inputs \
      -group_path_count 4000 -endpoint_path_count 1]
  }
  if {[llength $outputs] > 0} {
    lappend paths {*}[find_timing_paths -path_delay max -through $outputs -to [all_outputs] \
      -group_path_count 4000 -endpoint_path_count 1]
  }
  return $paths
}

proc size_port_buffers {search candidates} {
  set resized 0
  set done {}
  foreach path [{*}$search] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[string first / $start] >= 0 && [string first / $end] >= 0} continue
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {$name in $done || ![string match BUF* $master]} continue
      lappend done $name
      set best [list $master [path_slack $pin max]]
      foreach candidate $candidates {
        if {$candidate eq $master} continue
        replace_cell $name $candidate
        set setup [path_slack $pin max]
        if {$setup > [lindex $best 1] && [path_slack $pin min -scene fast] >= $::env(ECO_HOLD_MARGIN)} {
          set best [list $candidate $setup]
        }
      }
      replace_cell $name [lindex $best 0]
      if {[lindex $best 0] ne $master} {
        incr resized
      }
    }
  }
  puts "Port path buffers resized: $resized"
  return $resized
}

foreach {search candidates} [list sizing_paths $::env(ECO_PORT_BUFFERS) budget_port_paths $::env(ECO_BUDGET_BUFFERS)] {
  global_route -start_incremental
  if {[size_port_buffers $search $candidates] > 0} {
    eco_route
  } else {
    global_route -end_incremental
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Rerouted clock nets can break the antenna rules again.
if {[repair_antennas]} {
  detailed_route {*}$::all_args
}
file delete $::env(RESULTS_DIR)/5_2_route_eco.spef
