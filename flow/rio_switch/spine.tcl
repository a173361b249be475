# SPINE EXTENT
set block [ord::get_db_block]
set die [$block getDieArea]
set density $::env(TOP_REGION_DENSITY)

set south_top 0
set north_bottom [$die yMax]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lane_group"} {
    continue
  }
  regexp {^u_lg([0-5])$} [$inst getName] -> group
  dict set partitions $group $inst
  set outline [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set south_top [expr {max($south_top, [$outline yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$outline yMin])}]
  }
}
set clearance [ord::microns_to_dbu 1.0]
set spine_bottom [expr {$south_top + $clearance}]
set spine_top [expr {$north_bottom - $clearance}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set spine_height [expr {$spine_top - $spine_bottom}]

proc pin_centre_x {inst pattern} {
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# CROSSBAR COLUMNS
# About 2,000 bus wires meet at the centre, more than the spine's horizontal
# tracks carry if the placer clusters them by input. Bit b of every input
# station and of every crossbar output register is fixed in column b, so each
# bus spreads out to the columns once and the 7:1 selects stay inside them.
# The sideband bits take the middle columns, next to the allocators. Rows run
# from the south inputs through the outputs to the north inputs.
set width 144
set columns {}
for {set bit 0} {$bit < 64} {incr bit} { lappend columns $bit }
for {set bit 128} {$bit < $width} {incr bit} { lappend columns $bit }
for {set bit 64} {$bit < 128} {incr bit} { lappend columns $bit }

set kinds {}
foreach group {0 1 2} {
  lappend kinds "g_station\[$group\].u_station_in.skid_word" 0
  lappend kinds "g_station\[$group\].u_station_in.out_word" 0
}
foreach port {0 1 2 6 3 4 5} {
  lappend kinds u_crossbar.out_word [expr {$port * $width}]
}
foreach group {3 4 5} {
  lappend kinds "g_station\[$group\].u_station_in.out_word" 0
  lappend kinds "g_station\[$group\].u_station_in.skid_word" 0
}

set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\[(\d+)\]\$} $name -> base index]} {
    dict set registers "$base $index" $inst
  }
}

set site_width [ord::microns_to_dbu 0.054]
set flop_width [[[dict get $registers "u_crossbar.out_word 0"] getMaster] getWidth]
set pitch [expr {$site_width * int(ceil(1.04 * $flop_width / $site_width))}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_left [expr {$site_width * (($centre_x - $width * $pitch / 2) / $site_width)}]
set centre_right [expr {$centre_left + $width * $pitch}]

set spine_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top &&
      [$box xMin] <= $centre_left && [$box xMax] >= $centre_right} {
    lappend spine_rows [list [$box yMin] [$row getOrient]]
  }
}
set spine_rows [lsort -integer -index 0 -unique $spine_rows]

proc occupied {y} {
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isPlaced] && [[$inst getMaster] getType] ne "BLOCK"} {
      set box [$inst getBBox]
      if {[$box yMin] == $y} {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
  }
  return [lsort -integer -index 0 $taken]
}

set kind_count [expr {[llength $kinds] / 2}]
set kind_index 0
set fixed 0
foreach {base offset} $kinds {
  set row [lindex $spine_rows [expr {int(($kind_index + 0.5) * [llength $spine_rows] / $kind_count)}]]
  lassign $row y orientation
  set taken [occupied $y]
  set slot 0
  foreach bit $columns {
    set key "$base [expr {$offset + $bit}]"
    set x [expr {$centre_left + $slot * $pitch}]
    incr slot
    if {![dict exists $registers $key]} {
      continue
    }
    set inst [dict get $registers $key]
    set moved 1
    while {$moved} {
      set moved 0
      foreach interval $taken {
        lassign $interval left right
        if {$x < $right && $x + $flop_width > $left} {
          set x [expr {$site_width * int(ceil(double($right) / $site_width))}]
          set moved 1
        }
      }
    }
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend taken [list $x [expr {$x + $flop_width}]]
    incr fixed
  }
  incr kind_index
}
puts [format "Crossbar columns %.1f to %.1f um, %d registers in %d rows" \
  [ord::dbu_to_microns $centre_left] [ord::dbu_to_microns $centre_right] \
  $fixed $kind_count]

# REGISTERS BY NAME
proc group_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^g_station\[(\d+)\]\.u_station_out\.} $name -> group]} {
    return front$group
  }
  if {[regexp {^g_config_stage\[(\d+)\]\.} $name -> group]} {
    return front$group
  }
  if {[string match u_maintenance.* $name]} {
    return maintenance
  }
  if {[regexp {^(g_station\[\d+\]\.u_station_in|u_crossbar)\.} $name]} {
    return centre
  }
  return {}
}

set members [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [$master isSequential]} {
    set group [group_of [$inst getName]]
    if {$group ne {}} {
      dict lappend members $group $inst
    }
  }
}

# MIDDLE COLUMN
# The output stations of the partitions behind the crossbar columns are left
# to the placer, between the columns and their partitions' pins.
foreach group [dict keys $partitions] {
  set outline [[dict get $partitions $group] getBBox]
  if {$centre_x > [$outline xMin] && $centre_x < [$outline xMax]} {
    dict unset members front$group
  }
}

# LOGIC BY FAN-IN
# A region holds its registers and the logic that loads them, traced back from
# their inputs to the next register, block or port, because the placer keeps
# every other cell out of a region. The crossbar's logic is traced first and
# kept out of every region, so the allocators stay with the columns.
set owner [dict create]
foreach group [dict keys $members] {
  foreach inst [dict get $members $group] {
    dict set owner [$inst getName] $group
  }
}
proc trace_fan_in {group} {
  upvar owner owner members members
  set queue [dict get $members $group]
  while {[llength $queue] > 0} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach source [$net getITerms] {
        if {![$source isOutputSignal]} {
          continue
        }
        set driver [$source getInst]
        set master [$driver getMaster]
        if {[$master getType] ne "CORE" || [$master isSequential]} {
          continue
        }
        if {[dict exists $owner [$driver getName]]} {
          continue
        }
        dict set owner [$driver getName] $group
        dict lappend members $group $driver
        lappend queue $driver
      }
    }
  }
}
set order [concat centre [lsort [dict keys $members front*]] maintenance]
foreach group $order {
  trace_fan_in $group
}

proc region_width {insts height density} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  return [expr {int($area / ($density * $height))}]
}

proc make_region {name insts box} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "Region %-12s %5d cells  %.1f %.1f %.1f %.1f um" $name [llength $insts] \
    {*}[lmap value $box {ord::dbu_to_microns $value}]]
}

# MAINTENANCE UNIT
# It takes the side of the centre away from the bridge band of the middle column.
set bridge_x [pin_centre_x [dict get $partitions 1] bridge_spine_*]
set maintenance_width [region_width [dict get $members maintenance] $spine_height $density]
if {$bridge_x > $centre_x} {
  set maintenance_box [list [expr {$centre_left - $maintenance_width}] $spine_bottom \
    $centre_left $spine_top]
} else {
  set maintenance_box [list $centre_right $spine_bottom \
    [expr {$centre_right + $maintenance_width}] $spine_top]
}
make_region maintenance [dict get $members maintenance] $maintenance_box

# OUTPUT STATIONS
set half_height [expr {$spine_height / 2}]
foreach key [lsort [dict keys $members front*]] {
  set group [string range $key 5 end]
  set inst [dict get $partitions $group]
  set front_x [pin_centre_x $inst xbar_rx_*]
  set width [region_width [dict get $members $key] $half_height $density]
  if {[$inst getOrient] eq "R0"} {
    set box [list [expr {$front_x - $width / 2}] $spine_bottom \
      [expr {$front_x + $width / 2}] $spine_middle]
  } else {
    set box [list [expr {$front_x - $width / 2}] $spine_middle \
      [expr {$front_x + $width / 2}] $spine_top]
  }
  make_region station_out$group [dict get $members $key] $box
}
