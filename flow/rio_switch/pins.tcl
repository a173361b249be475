set block [ord::get_db_block]
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die dy]]

# PORTS BEYOND THEIR PARTITION
# A port wired to a pin on a partition's outer edge goes to the die edge
# straight beyond that pin, so lanes and the bridge leave the die in front of
# their partition.
proc outer_edge_pin {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "lane_group"} {
      continue
    }
    set pin [$iterm getBBox]
    set outline [$inst getBBox]
    set reach [ord::microns_to_dbu 0.5]
    if {[$inst getOrient] eq "R0" && [$pin yMin] - [$outline yMin] < $reach} {
      return [list $iterm south]
    }
    if {[$inst getOrient] eq "MX" && [$outline yMax] - [$pin yMax] < $reach} {
      return [list $iterm north]
    }
  }
  return {}
}

proc pin_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {[$layer getDirection] eq "VERTICAL"} {
        return [$layer getName]
      }
    }
  }
  return M5
}

# SCAN PORTS OF THE PARTITIONS
# The ports of a partition's chains go to the die edge nearest to the
# partition's own scan pins. The functional view keeps setup arcs on
# scan_in, so a port left on the west edge is timed across the whole die.
proc partition_scan_pin {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![regexp {^scan_(in|out)\[} [$bterm getName]]} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "lane_group"} {
      return $iterm
    }
  }
  return NULL
}

proc nearest_edge {iterm} {
  set die [[ord::get_db_block] getDieArea]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best {}
  foreach {edge distance along} [list \
      west [expr {$x - [$die xMin]}] $y east [expr {[$die xMax] - $x}] $y \
      south [expr {$y - [$die yMin]}] $x north [expr {[$die yMax] - $y}] $x] {
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $edge $distance $along]
    }
  }
  return $best
}

set west_ports {}
set scan_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set found [outer_edge_pin $bterm]
  if {$found ne {}} {
    lassign $found iterm side
    set pin [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set y [expr {$side eq "south" ? 0.0 : $die_height}]
    place_pin -pin_name [$bterm getName] -layer [pin_layer $iterm] -location [list $x $y] \
      -force_to_die_boundary
    continue
  }
  if {[partition_scan_pin $bterm] eq "NULL"} {
    lappend west_ports [$bterm getName]
  }
}

# WEST EDGE
# The other ports, the top's own scan chains among them, are centred on the
# spine, with clk in the middle of the group. Four M4 tracks between pins
# leave room for the port buffers' wires.
set order {}
foreach pattern {scan_out* rst_n clk scan_en lane_mode* scan_in*} {
  foreach name [lsort -dictionary $west_ports] {
    if {[string match $pattern $name] && [lsearch -exact $order $name] < 0} {
      lappend order $name
    }
  }
}
foreach name $west_ports {
  if {[lsearch -exact $order $name] < 0} {
    lappend order $name
  }
}
set pitch [expr {4 * 0.048}]
set clock_index [lsearch -exact $order clk]
set spine_centre [expr {$die_height / 2}]
set index 0
foreach name $order {
  set y [expr {$spine_centre + ($index - $clock_index) * $pitch}]
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
  incr index
}

# Free places on an edge keep four tracks to every pin placed before and to
# the M5 supply straps, which reach the north and south edges.
set taken [dict create west {} east {} south {} north {}]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] == [$die xMin]} { dict lappend taken west [list $y $y] }
      if {[$box xMax] == [$die xMax]} { dict lappend taken east [list $y $y] }
      if {[$box yMin] == [$die yMin]} { dict lappend taken south [list $x $x] }
      if {[$box yMax] == [$die yMax]} { dict lappend taken north [list $x $x] }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      set interval [list [$box xMin] [$box xMax]]
      if {[$box yMin] < [ord::microns_to_dbu 1.0]} { dict lappend taken south $interval }
      if {[$box yMax] > [$die yMax] - [ord::microns_to_dbu 1.0]} { dict lappend taken north $interval }
    }
  }
}

proc free_place {edge target} {
  upvar taken taken pitch pitch
  set clearance [ord::microns_to_dbu $pitch]
  set step [ord::microns_to_dbu 0.048]
  for {set offset 0} {$offset < [ord::microns_to_dbu 100]} {incr offset $step} {
    foreach place [list [expr {$target + $offset}] [expr {$target - $offset}]] {
      set clear 1
      foreach interval [dict get $taken $edge] {
        lassign $interval low high
        if {$place > $low - $clearance && $place < $high + $clearance} {
          set clear 0
          break
        }
      }
      if {$clear} {
        dict lappend taken $edge [list $place $place]
        return $place
      }
    }
  }
  utl::error FLW 904 "No free place on the $edge edge near [ord::dbu_to_microns $target] um"
}

foreach bterm [$block getBTerms] {
  set iterm [partition_scan_pin $bterm]
  if {$iterm eq "NULL"} continue
  lassign [nearest_edge $iterm] edge distance along
  set place [ord::dbu_to_microns [free_place $edge $along]]
  switch $edge {
    west { set location [list 0 $place]; set layer M4 }
    east { set location [list [ord::dbu_to_microns [$die xMax]] $place]; set layer M4 }
    south { set location [list $place 0]; set layer M5 }
    north { set location [list $place $die_height]; set layer M5 }
  }
  place_pin -pin_name [$bterm getName] -layer $layer -location $location -force_to_die_boundary
  puts [format "%s on the %s edge at %.2f um, %.1f um from %s/%s" [$bterm getName] $edge $place \
    [ord::dbu_to_microns $distance] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  incr scan_ports
}
puts "Placed [llength $order] ports on the west edge, $scan_ports partition scan ports on their nearest edge and [expr {[llength [$block getBTerms]] - [llength $order] - $scan_ports}] beyond their partitions"
