# SPINE REGIONS
# The crossbar, the input stations and the stations of the middle column sit
# at the centre of the spine, the maintenance unit beside them, and each other
# output station in front of its partition's crossbar pins. A region holds its
# registers, found by their RTL names, and the logic that loads them, found
# by tracing back from their inputs to the next register, block or port. The
# placer keeps other cells out of a region, so a register's logic must join it.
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

# REGISTERS BY NAME
proc group_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^g_station\[(\d+)\]\.u_station_out\.} $name -> group]} {
    return front$group
  }
  if {[regexp {^(g_station\[\d+\]\.u_station_in|u_crossbar)\.} $name]} {
    return centre
  }
  if {[string match u_maintenance.* $name]} {
    return maintenance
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

# LOGIC BY FAN-IN
# The centre is traced first, so logic shared with a station stays there.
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

# CENTRE
# The output station of a partition whose crossbar pins face the centre
# joins it.
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
foreach group [dict keys $partitions] {
  if {![dict exists $members front$group]} {
    continue
  }
  set outline [[dict get $partitions $group] getBBox]
  if {$centre_x > [$outline xMin] && $centre_x < [$outline xMax]} {
    dict set members centre [concat [dict get $members centre] [dict get $members front$group]]
    dict unset members front$group
  }
}
set centre_width [region_width [dict get $members centre] $spine_height $density]
set centre_left [expr {$centre_x - $centre_width / 2}]
set centre_right [expr {$centre_x + $centre_width / 2}]
make_region centre [dict get $members centre] \
  [list $centre_left $spine_bottom $centre_right $spine_top]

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
