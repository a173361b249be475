foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set failures 0

proc microns {value} {
  ord::dbu_to_microns $value
}

# RULE
# A plain channel is the gap between two neighbouring partitions that holds
# no logic. The spine holds the crossbar and stations, so it is listed but
# not held to the width.
set partition_master lane_group
set channel_max [ord::microns_to_dbu 12.0]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 6} {
  puts "FAIL: six $partition_master partitions placed ([llength $partitions] found)"
  exit 1
}

# LOGIC CELLS
# Taps and fillers stand in any row and do not make a channel a logic area.
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {BLOCK CORE_SPACER CORE_WELLTAP}} continue
  lappend logic [$inst getBBox]
}

proc cells_in {x0 y0 x1 y1} {
  global logic
  set count 0
  foreach box $logic {
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr count
    }
  }
  return $count
}

# NEIGHBOURS
# Two partitions are neighbours when they overlap along one axis and no
# third partition stands in the gap between them along the other.
proc between {a b axis} {
  global partitions
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  foreach other $partitions {
    if {$other eq $a || $other eq $b} continue
    set box [$other getBBox]
    if {$axis eq "x"} {
      if {[$box xMin] >= [$box_a xMax] && [$box xMax] <= [$box_b xMin]
          && [$box yMax] > max([$box_a yMin], [$box_b yMin]) && [$box yMin] < min([$box_a yMax], [$box_b yMax])} {
        return 1
      }
    } else {
      if {[$box yMin] >= [$box_a yMax] && [$box yMax] <= [$box_b yMin]
          && [$box xMax] > max([$box_a xMin], [$box_b xMin]) && [$box xMin] < min([$box_a xMax], [$box_b xMax])} {
        return 1
      }
    }
  }
  return 0
}

set channels 0
set plain_widths {}
foreach a $partitions {
  foreach b $partitions {
    if {$a eq $b} continue
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    set pair "[$a getName] and [$b getName]"

    # Side by side, a to the west of b
    set low [expr {max([$box_a yMin], [$box_b yMin])}]
    set high [expr {min([$box_a yMax], [$box_b yMax])}]
    if {$high > $low && [$box_b xMin] >= [$box_a xMax] && ![between $a $b x]} {
      set width [expr {[$box_b xMin] - [$box_a xMax]}]
      set region [list [$box_a xMax] $low [$box_b xMin] $high]
      set along [expr {$high - $low}]
    } else {
      # One above the other, a to the south of b
      set low [expr {max([$box_a xMin], [$box_b xMin])}]
      set high [expr {min([$box_a xMax], [$box_b xMax])}]
      if {!($high > $low && [$box_b yMin] >= [$box_a yMax] && ![between $a $b y])} continue
      set width [expr {[$box_b yMin] - [$box_a yMax]}]
      set region [list $low [$box_a yMax] $high [$box_b yMin]]
      set along [expr {$high - $low}]
    }
    incr channels
    set count [cells_in {*}$region]
    set text [format "%s: gap %.3f um over %.2f um" $pair [microns $width] [microns $along]]
    if {$count > 0} {
      puts "SPINE: $text, holds logic ($count cells), not a plain channel"
    } elseif {$width > $channel_max} {
      puts "FAIL: plain channel over [microns $channel_max] um, $text"
      lappend plain_widths [microns $width]
      incr failures
    } else {
      puts "CHANNEL: $text, plain"
      lappend plain_widths [microns $width]
    }
  }
}

# VERDICT
if {[llength $plain_widths] == 0} {
  puts "FAIL: no plain channel found between the partitions ($channels gaps)"
  exit 1
}
puts [format "FIGURE top_channel_max_um %.3f (%d plain channels of %d gaps)" \
  [tcl::mathfunc::max {*}$plain_widths] [llength $plain_widths] $channels]
if {$failures > 0} {
  puts "measure_channels: $failures channels over [microns $channel_max] um"
  exit 1
}
puts "measure_channels: every plain channel within [microns $channel_max] um"
