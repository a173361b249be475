# PARTITION CLOCKS
# The port budgets of both levels count from the mean clock arrival at the
# registers, and the port registers of the two levels must stay within the
# skew bar of each other. A partition's registers are clocked at its clk pin's
# arrival plus its own insertion delay, which its view run writes for each
# corner. The gap of a partition is the top's mean arrival less that sum,
# averaged over the corners: the partition's tree scales less from the fast
# corner to the slow one than the top's (1.60 against 1.67 on
# rio_switch_route_5), so a partition aligned at the slow corner alone came
# 16 ps late at the fast one. Arrivals are midway between early and late, as
# the mean is.
#
# Three steps, each kept only where it brings a partition nearer:
# 1. A partition late by a quarter step or more has its clk pin leave its
#    net for the net that feeds the buffer driving it, one level a round
#    (rio_switch_route_4 had all six partitions late, by 14 to 28 ps, and
#    none early).
# 2. A partition early by a quarter step or more gets a delay buffer on its
#    clk pin, one a round.
# 3. A buffer that drives partition clk pins alone takes the cell, among
#    BLOCK_CLOCK_SIZES, that leaves its partitions' largest gap at any one
#    corner smallest. The list holds RVT buffers as well as LVT ones, since
#    their delay grows more from the fast corner to the slow one (BUFx4f:
#    2.03 times against 1.86), which the partitions' clk pins lack.
# The scripts before and after a change keep the parasitics current:
# placement estimates after the tree, global routes after global routing.

proc block_clock_corners {} {
  dict keys $::env(BLOCK_INSERTION_FILES)
}

proc block_clock_insertion {corner} {
  set handle [open [dict get $::env(BLOCK_INSERTION_FILES) $corner]]
  set value [string trim [read $handle]]
  close $handle
  return $value
}

# The rising clock arrival at PIN in CORNER, midway between early and late.
proc pin_clock_midway {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin in $corner: $text"
  }
  expr {($early + $late) / 2.0}
}

proc block_clock_targets {} {
  set targets {}
  foreach corner [block_clock_corners] {
    dict set targets $corner [mean_clock_arrival clk $corner]
  }
  return $targets
}

proc block_clock_gap {name targets} {
  set sum 0.0
  foreach corner [block_clock_corners] {
    set sum [expr {$sum + [dict get $targets $corner] - [pin_clock_midway $name/clk $corner] \
      - [block_clock_insertion $corner]}]
  }
  expr {$sum / [llength [block_clock_corners]]}
}

# The largest gap of partition NAME at any one corner.
proc block_clock_worst_gap {name targets} {
  set worst 0.0
  foreach corner [block_clock_corners] {
    set gap [expr {[dict get $targets $corner] - [pin_clock_midway $name/clk $corner] \
      - [block_clock_insertion $corner]}]
    set worst [expr {max($worst, abs($gap))}]
  }
  return $worst
}

proc block_clock_driver {name} {
  set net [[[[ord::get_db_block] findInst $name] findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The clk pin of partition NAME joins the input net of the buffer that
# drives it. Returns the net that it left, or "" where that net is driven by
# no buffer, or the buffer by the clock port.
proc raise_block_clock {name} {
  set iterm [[[ord::get_db_block] findInst $name] findITerm clk]
  set net [$iterm getNet]
  set driver [block_clock_driver $name]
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
  set step $::env(BLOCK_CLOCK_STEP)
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [$inst findITerm clk] ne "NULL"} {
      lappend blocks [$inst getName]
    }
  }
  set targets [block_clock_targets]
  foreach name $blocks {
    dict set start $name [block_clock_gap $name $targets]
  }

  # 1. LATE PARTITIONS MOVE UP THE TREE
  set raised [dict create]
  set left {}
  set done {}
  for {set round 0} {$round < 4} {incr round} {
    set late {}
    foreach name $blocks {
      set gap [block_clock_gap $name $targets]
      if {$gap <= -$step / 4.0 && $name ni $done} {
        lappend late $name
        dict set before_gap $name $gap
      }
    }
    if {[llength $late] == 0} {
      break
    }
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
    # A level up has the shorter path but may have the longer wire: a move
    # that leaves the partition no nearer is undone.
    set targets [block_clock_targets]
    set undo {}
    foreach {name net} $moves {
      if {abs([block_clock_gap $name $targets]) >= abs([dict get $before_gap $name])} {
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
      set targets [block_clock_targets]
    }
  }
  if {[llength $left] > 0} {
    uplevel #0 $before
    remove_unloaded_clock_buffers [lsort -unique $left]
    uplevel #0 $after
    set targets [block_clock_targets]
  }

  # 2. EARLY PARTITIONS GET DELAY BUFFERS
  # A partition early by a quarter step or more gets a buffer; one that the
  # buffer leaves no nearer loses it again, and step 3 sizes those kept.
  set added [dict create]
  set done {}
  for {set round 0} {$round < 12} {incr round} {
    set early {}
    foreach name $blocks {
      set gap [block_clock_gap $name $targets]
      if {$gap >= $step / 4.0 && $name ni $done} {
        lappend early $name
        dict set before_gap $name $gap
      }
    }
    if {[llength $early] == 0} {
      break
    }
    uplevel #0 $before
    set inserted {}
    foreach name $early {
      set net [[[[ord::get_db_block] findInst $name] findITerm clk] getNet]
      insert_buffer -buffer_cell $::env(BLOCK_CLOCK_CELL) -load_pins [get_pins $name/clk] \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
      lappend inserted $name $net
    }
    uplevel #0 $after
    set targets [block_clock_targets]
    set undo {}
    foreach {name net} $inserted {
      if {abs([block_clock_gap $name $targets]) >= abs([dict get $before_gap $name])} {
        lappend undo $name $net
        lappend done $name
      } else {
        dict incr added $name
      }
    }
    if {[llength $undo] > 0} {
      uplevel #0 $before
      set left {}
      foreach {name net} $undo {
        set iterm [[[ord::get_db_block] findInst $name] findITerm clk]
        lappend left [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
      }
      remove_unloaded_clock_buffers $left
      uplevel #0 $after
      set targets [block_clock_targets]
    }
  }

  # 3. SIZES OF THE BUFFERS THAT DRIVE PARTITIONS ALONE
  set drivers {}
  foreach name $blocks {
    set driver [block_clock_driver $name]
    if {$driver ne ""} {
      dict lappend drivers [$driver getName] $name
    }
  }
  set sized {}
  dict for {driver names} $drivers {
    set inst [[ord::get_db_block] findInst $driver]
    set net [[[[ord::get_db_block] findInst [lindex $names 0]] findITerm clk] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != [llength $names] || [[$inst getMaster] getName] ni $::env(BLOCK_CLOCK_SIZES)} {
      continue
    }
    set original [[$inst getMaster] getName]
    set best_cell $original
    set best [tcl::mathfunc::max {*}[lmap name $names {block_clock_worst_gap $name $targets}]]
    foreach cell $::env(BLOCK_CLOCK_SIZES) {
      if {$cell eq $original} continue
      uplevel #0 $before
      replace_cell $driver $cell
      uplevel #0 $after
      set trial [block_clock_targets]
      set worst [tcl::mathfunc::max {*}[lmap name $names {block_clock_worst_gap $name $trial}]]
      if {$worst < $best} {
        set best $worst
        set best_cell $cell
      }
    }
    uplevel #0 $before
    replace_cell $driver $best_cell
    uplevel #0 $after
    set targets [block_clock_targets]
    if {$best_cell ne $original} {
      lappend sized "$driver $original -> $best_cell"
    }
  }
  foreach line $sized {
    puts "partition clock driver $line"
  }

  foreach name $blocks {
    set count [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
    set levels [expr {[dict exists $raised $name] ? [dict get $raised $name] : 0}]
    set corners [lmap corner [block_clock_corners] {
      format "%s %+.1f" $corner [expr {[pin_clock_midway $name/clk $corner] + [block_clock_insertion $corner] \
        - [dict get $targets $corner]}]
    }]
    puts [format "%s: raised %d levels, %d clock delay buffers added, mean arrival %+.1f ps from the top's (was %+.1f; %s)" \
      $name $levels $count [expr {-[block_clock_gap $name $targets]}] [expr {-[dict get $start $name]}] [join $corners {, }]]
  }
}
