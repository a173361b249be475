source $::env(PROJECT_DIR)/flow/scripts/stage_report.tcl
set block [ord::get_db_block]

# SRAM CLOCKS ON THE REGISTER TREE
# Each detached macro clock pin, or the CLK pin of the macro's clock gate,
# joins the leaf whose buffer stands nearest to it. A leaf is taken only if
# buffers alone lead back from it to the clock port, and no leaf takes two
# macros. A leaf behind a clock gate's buffers once took a bank's clock, so
# that bank would have missed writes whenever the gate was closed. Joining
# the leaf of the nearest register instead hung bank 3 on a leaf whose
# buffer stood 35 um away, and five of its registers saw 70.7 ps of clock
# slew at the typical corner, over sign-off's 60 ps.
proc ungated_leaf {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[$master isSequential] || ![string match BUF* [$master getName]]} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$master isSequential]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  if {[dict exists $leaves $net] || ![ungated_leaf $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found buffer_x buffer_y
      dict set leaves $net [list $buffer_x $buffer_y]
    }
  }
}
set macro_leaves {}
set loaded_leaves {}
foreach detached $::detached_clock_pins {
  lassign $detached name pin original_net
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set best {}
  dict for {net location} $leaves {
    if {$net in $macro_leaves} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq {}} {
    utl::error FLW 912 "no ungated clock leaf is left for $name/$pin"
  }
  $iterm connect [lindex $best 1]
  lappend macro_leaves [lindex $best 1]
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    lappend loaded_leaves [lindex $best 1]
  }
  puts [format "%s/%s joins %s, %.1f um away" $name $pin [[lindex $best 1] getName] \
    [ord::dbu_to_microns [lindex $best 0]]]
}

# An SRAM clock pin loads its leaf about as much as 20 registers do, and
# left 155 register clock pins at 83 ps of slew at the typical corner, over
# sign-off's 60 ps. The leaves that take a macro get the tree's largest
# buffer. A clock gate in front of a macro takes that load off the leaf.
if {[info exists ::env(MACRO_LEAF_CELL)]} {
  foreach net $loaded_leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        replace_cell [[$iterm getInst] getName] $::env(MACRO_LEAF_CELL)
      }
    }
  }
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
# the top's registers later than the partition's mean arrival.
if {[info exists ::env(BLOCK_INSERTION_FILES)]} {
  source $::env(PROJECT_DIR)/flow/scripts/block_clocks.tcl
  align_block_clocks {} {estimate_parasitics -placement}
}

# SCAN CHAINS BY CLOCK LEAF
if {[info exists ::env(SCAN_CHAINS)]} {
  source $::env(PROJECT_DIR)/flow/scripts/scan_reorder.tcl
  estimate_parasitics -placement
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
