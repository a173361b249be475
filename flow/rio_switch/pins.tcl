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

set west_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set found [outer_edge_pin $bterm]
  if {$found eq {}} {
    lappend west_ports [$bterm getName]
    continue
  }
  lassign $found iterm side
  set pin [$iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set y [expr {$side eq "south" ? 0.0 : $die_height}]
  place_pin -pin_name [$bterm getName] -layer [pin_layer $iterm] -location [list $x $y] \
    -force_to_die_boundary
}

# WEST EDGE
# The other ports are centred on the spine, with clk in the middle of the
# group. Four M4 tracks between pins leave room for the port buffers' wires.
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
puts "Placed [llength $order] ports on the west edge and [expr {[llength [$block getBTerms]] - [llength $order]}] beyond their partitions"
