# Buffers on a partition's clk pin bring the partition's mean clock arrival
# at the slow corner to the top's own, because the port budgets of both
# levels count from the mean. A partition that comes too late first moves up
# the tree: its clk pin leaves its leaf net for the net that feeds the leaf's
# buffer, one level a round (rio_switch_route_4 had all six partitions late,
# by 14 to 28 ps at global route, and none early, so no buffer was added).
# Then each round adds at most one buffer to each partition that is early.
# The scripts before and after a round keep the parasitics current:
# placement estimates after the tree, global routes after global routing.
proc block_clock_gap {name target insertion} {
  expr {$target - [get_property [get_pins $name/clk] arrival_max_rise] - $insertion}
}

# The clk pin of partition NAME joins the input net of the buffer that
# drives it. Returns the net that it left, or "" where that net is driven by
# no buffer, or the buffer by the clock port.
proc raise_block_clock {name} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $name] findITerm clk]
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq ""} {
    return ""
  }
  set inputs [lmap other [$driver getITerms] {expr {[$other isInputSignal] && [$other getNet] ne "NULL" ? $other : [continue]}}]
  if {[llength $inputs] != 1 || ![string match "BUF*" [[$driver getMaster] getName]]} {
    return ""
  }
  set parent [[lindex $inputs 0] getNet]
  if {[llength [$parent getBTerms]] > 0} {
    return ""
  }
  $iterm disconnect
  $iterm connect $parent
  return $net
}

# A buffer whose net lost its last load is removed.
proc remove_unloaded_clock_buffers {nets} {
  foreach net $nets {
    set loads [lmap other [$net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
    if {[llength $loads] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    foreach other [$net getITerms] {
      set driver [$other getInst]
      puts "[$driver getName] drives nothing now and is removed"
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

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
  set raised [dict create]
  set left {}
  set done {}
  for {set round 0} {$round < 4} {incr round} {
    set late {}
    foreach name $blocks {
      set gap [block_clock_gap $name $target $insertion]
      if {$gap <= -$::env(BLOCK_CLOCK_STEP) / 2 && $name ni $done} {
        lappend late $name
        dict set before_gap $name $gap
      }
    }
    if {[llength $late] == 0} {
      break
    }
    # A level up has the shorter path but may have the longer wire: a move
    # that leaves the partition no nearer the target is undone, and the
    # partition stays where it is.
    uplevel #0 $before
    set moves {}
    foreach name $late {
      set net [raise_block_clock $name]
      if {$net eq ""} {
        lappend done $name
      } else {
        lappend moves $name $net
      }
    }
    uplevel #0 $after
    if {[llength $moves] == 0} {
      break
    }
    set target [mean_clock_arrival clk slow]
    set undo {}
    foreach {name net} $moves {
      set gap [block_clock_gap $name $target $insertion]
      if {abs($gap) >= abs([dict get $before_gap $name])} {
        lappend undo $name $net
        lappend done $name
      } else {
        dict incr raised $name
        lappend left $net
      }
    }
    if {[llength $undo] > 0} {
      uplevel #0 $before
      foreach {name net} $undo {
        set iterm [[[ord::get_db_block] findInst $name] findITerm clk]
        $iterm disconnect
        $iterm connect $net
      }
      uplevel #0 $after
      set target [mean_clock_arrival clk slow]
    }
  }
  if {[llength $left] > 0} {
    uplevel #0 $before
    remove_unloaded_clock_buffers [lsort -unique $left]
    uplevel #0 $after
    set target [mean_clock_arrival clk slow]
  }
  set added [dict create]
  for {set round 0} {$round < 12} {incr round} {
    set late {}
    foreach name $blocks {
      set gap [block_clock_gap $name $target $insertion]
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
    set levels [expr {[dict exists $raised $name] ? [dict get $raised $name] : 0}]
    puts [format "%s: raised %d levels, %d clock delay buffers added, mean arrival %.1f ps from the top's at the slow corner" \
      $name $levels $count [expr {-[block_clock_gap $name $target $insertion]}]]
  }
}
