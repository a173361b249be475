# TIMING VIEWS AND ABSTRACT
# One corner a session: with several corners loaded, the fast view would get
# the slow clock-to-output and hide hold misses a level up. The SDC comes
# without set_driving_cell, which would add the input driver into every arc.
# VIEW_MODE names the SDC's mode, so the functional view is written with
# scan_en held at 0 and has no scan arcs.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out $::env(VIEWS_DIR)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_IN)
set level [[ord::get_db_block] getName]
set ::SIGNOFF_MODE $mode
set ::clock_tree_built [expr {$::env(VIEW_CLOCK) eq "propagated"}]
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# PARASITICS
# A routed level brings its extracted parasitics, a placed one is timed
# on estimated wires and a bare floorplan on ideal ones. Behind a clock tree
# the clock is propagated.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  set placed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
      set placed 1
      break
    }
  }
  if {$placed} {
    estimate_parasitics -placement
  }
}
if {$::env(VIEW_CLOCK) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
set name [expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}]
write_timing_model -library_name $name $out/$name.lib
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}

# INSERTION DELAY
# The mean clock arrival at the level's registers. The top's tree brings the
# partition's in line with its own registers.
set handle [open $out/$name.insertion w]
puts $handle [format %.1f [mean_clock_arrival clk]]
close $handle

# EARLY INSERTION DELAY
# The mean early clock arrival at the registers, the SRAMs left out. The
# late output budgets count from it, and the top's ECO holds the hops behind
# the outputs to those budgets (flow/rio_switch/detail_route.tcl).
set early_sum 0.0
set early_count 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set early_sum [expr {$early_sum + [get_property $pin arrival_min_rise]}]
  incr early_count
}
set handle [open $out/$name.early_insertion w]
puts $handle [format %.1f [expr {$early_sum / $early_count}]]
close $handle

report_checks -path_delay max -group_path_count 5 -format end
report_clock_skew -digits 1
