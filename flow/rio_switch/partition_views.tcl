# PARTITION VIEWS
# One corner a session: with several corners loaded, the fast view would get
# the slow clock-to-output and hide hold misses at the top. The SDC comes
# without set_driving_cell, which would add the input driver into every arc.
set corner $::env(VIEW_CORNER)
set out $::env(VIEWS_DIR)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_IN)
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# PARASITICS
# A routed partition brings its extracted parasitics, a placed one is timed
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
write_timing_model -library_name lane_group_$corner $out/lane_group_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/lane_group.lef
}
report_checks -path_delay max -group_path_count 5 -format end
