source $::env(PROJECT_DIR)/flow/scripts/stage_report.tcl
set block [ord::get_db_block]

# SRAM CLOCKS ON THE REGISTER TREE
# Each detached macro clock pin joins the leaf net of the register nearest to
# it, which is one of the pin registers in its channel.
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$master isSequential]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    lappend registers [list [$inst getLocation] [$clock_pin getNet]]
  }
}
foreach detached $::detached_clock_pins {
  lassign $detached name original_net
  set iterm [[$block findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set best {}
  foreach register $registers {
    lassign $register location net
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  $iterm connect [lindex $best 1]
  puts [format "%s clk joins %s, %.1f um away" $name [[lindex $best 1] getName] \
    [ord::dbu_to_microns [lindex $best 0]]]
}

# CONSTRAINTS BEHIND THE TREE
# The port budgets count from the mean clock arrival at the registers, which
# exists only now, so the SDC is read again with the tree built.
source $::env(PROJECT_DIR)/flow/scripts/level_constraints.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# PARTITION CLOCKS
# The tree builder balances the top's registers against the latest register
# of each partition, as the partition's timing view gives it, which leaves
# the top's registers later than the partition's mean arrival. Buffers on
# each partition's clk pin bring that mean to the top's own, because the port
# budgets of both levels count from the mean.
if {[info exists ::env(BLOCK_INSERTION_FILE)]} {
  set handle [open $::env(BLOCK_INSERTION_FILE)]
  set insertion [string trim [read $handle]]
  close $handle
  set target [mean_clock_arrival clk slow]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set name [$inst getName]
    for {set added 0} {$added < 12} {incr added} {
      set gap [expr {$target - [get_property [get_pins $name/clk] arrival_max_rise] - $insertion}]
      if {$gap < $::env(BLOCK_CLOCK_STEP) / 2} {
        break
      }
      insert_buffer -buffer_cell $::env(BLOCK_CLOCK_CELL) -load_pins [get_pins $name/clk] \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
      estimate_parasitics -placement
    }
    puts [format "%s: %d clock delay buffers, mean arrival %.1f ps from the top's" $name $added \
      [expr {-$gap}]]
  }
}
stage_report 4_cts_before_repair

# SETUP
repair_timing_helper -setup

# HOLD
# The channel regions kept other logic away from the macros during
# placement. They are dropped now, so that hold buffers can stand at the
# macro pins that need them.
if {[info exists ::env(RELEASED_REGIONS)]} {
  foreach region [$block getRegions] {
    if {[string match $::env(RELEASED_REGIONS) [$region getName]]} {
      puts "Dropping region [$region getName]"
      odb::dbRegion_destroy $region
    }
  }
}
repair_timing_helper -hold

# LEGALIZE
detailed_placement
check_placement -verbose
estimate_parasitics -placement
stage_report 4_cts
