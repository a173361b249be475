# Buffers on a partition's clk pin bring the partition's mean clock arrival
# at the slow corner to the top's own, because the port budgets of both
# levels count from the mean. Each round adds at most one buffer a
# partition. The scripts before and after a round keep the parasitics
# current: placement estimates after the tree, global routes after global
# routing.
proc align_block_clocks {before after} {
  set handle [open $::env(BLOCK_INSERTION_FILE)]
  set insertion [string trim [read $handle]]
  close $handle
  set target [mean_clock_arrival clk slow]
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [$inst findITerm clk] ne "NULL"} {
      lappend blocks [$inst getName]
    }
  }
  set added [dict create]
  for {set round 0} {$round < 12} {incr round} {
    set late {}
    foreach name $blocks {
      set gap [expr {$target - [get_property [get_pins $name/clk] arrival_max_rise] - $insertion}]
      dict set gaps $name $gap
      if {$gap >= $::env(BLOCK_CLOCK_STEP) / 2} {
        lappend late $name
      }
    }
    if {[llength $late] == 0} {
      break
    }
    uplevel #0 $before
    foreach name $late {
      insert_buffer -buffer_cell $::env(BLOCK_CLOCK_CELL) -load_pins [get_pins $name/clk] \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
      dict incr added $name
    }
    uplevel #0 $after
  }
  foreach name $blocks {
    set count [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
    puts [format "%s: %d clock delay buffers added, mean arrival %.1f ps from the top's at the slow corner" \
      $name $count [expr {-[dict get $gaps $name]}]]
  }
}
