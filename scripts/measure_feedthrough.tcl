foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set failures 0

proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

proc microns {value} {
  ord::dbu_to_microns $value
}

# RULE
# The feedthrough runs on this layer alone. Wire or vias on another layer
# count as pin access only inside the box of a cell or port of the same net,
# grown by the margin below, which covers the via stack and the short jogs
# that reach a pin on M1 to M4.
set feedthrough_layer M5
set access_margin [ord::microns_to_dbu 0.5]

# BRIDGE PORTS
# Bit i of outer_in leaves as bit i of spine_out, and bit i of spine_in as
# bit i of outer_out.
set last_bit -1
foreach bterm [$block getBTerms] {
  if {[regexp {^(bridge_(outer|spine)_(in|out))\[(\d+)\]$} [$bterm getName] -> bus - - bit]} {
    set last_bit [expr {max($last_bit, $bit)}]
  }
}
if {$last_bit < 0} {
  fail "port not found: no bridge port in [$block getName]"
}

# PATH OF A BIT
# Breadth first from the input port's net through buffers, inverters and the
# bridge register (D to its output) to the net of the output port. A scan
# input is never followed, so the chain through the register stays out.
proc path_nets {from_net to_net} {
  set parent [dict create $from_net ""]
  set frontier [list $from_net]
  for {set depth 0} {$depth < 64 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq $to_net} {
        set path {}
        while {$net ne ""} {
          set path [linsert $path 0 $net]
          set net [dict get $parent $net]
        }
        return $path
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        set repeater [regexp {^(BUF|INV|HB)} [$master getName]]
        set register [expr {[$master isSequential] && [$master getType] ne "BLOCK" && $pin eq "D"}]
        if {!$repeater && !$register} continue
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal]} continue
          set out_net [$output getNet]
          if {$out_net eq "NULL" || [dict exists $parent $out_net]} continue
          dict set parent $out_net $net
          lappend next $out_net
        }
      }
    }
    set frontier $next
  }
  return {}
}

# WIRES OF A NET
# Returns the length on each layer, the count of vias, and the wire and vias
# off the feedthrough layer that lie away from every pin of the net.
proc pin_boxes {net} {
  global access_margin
  set boxes {}
  set shapes [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
  foreach bterm [$net getBTerms] {
    lappend shapes [$bterm getBBox]
  }
  foreach box $shapes {
    lappend boxes [list [expr {[$box xMin] - $access_margin}] [expr {[$box yMin] - $access_margin}] \
      [expr {[$box xMax] + $access_margin}] [expr {[$box yMax] + $access_margin}]]
  }
  return $boxes
}

proc at_pin {boxes points} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set inside 1
    foreach {x y} $points {
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        set inside 0
        break
      }
    }
    if {$inside} {
      return 1
    }
  }
  return 0
}

proc net_wires {net} {
  global feedthrough_layer
  set lengths {}
  set vias 0
  set stray {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $lengths $vias $stray]
  }
  set boxes [pin_boxes $net]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    set layer [[$decoder getLayer] getName]
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT} {
      set point {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set xy [lrange [$decoder getPoint] 0 1]
      if {[llength $point] > 0} {
        lassign $point x0 y0
        lassign $xy x1 y1
        dict incr lengths $layer [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$layer ne $feedthrough_layer && ![at_pin $boxes [list $x0 $y0 $x1 $y1]]} {
          lappend stray [format "%s wire at %.3f %.3f" $layer [microns $x0] [microns $y0]]
          dict incr ::stray_length $layer [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
      } else {
        dict incr lengths $layer 0
      }
      set point $xy
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      incr vias
      if {[llength $point] > 0 && ![at_pin $boxes $point]} {
        lappend stray [format "via to %s at %.3f %.3f" $layer [microns [lindex $point 0]] [microns [lindex $point 1]]]
      }
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      # A patch sits at the last point of its path.
      dict incr lengths $layer 0
      if {$layer ne $feedthrough_layer && [llength $point] > 0 && ![at_pin $boxes $point]} {
        lappend stray [format "%s patch at %.3f %.3f" $layer [microns [lindex $point 0]] [microns [lindex $point 1]]]
      }
    }
  }
  return [list $lengths $vias $stray]
}

# NETS OF EVERY BIT
set stray_length {}
set stray_nets {}
set nets_checked 0
set nets_on_layer 0
set total_length 0
for {set bit 0} {$bit <= $last_bit} {incr bit} {
  foreach {from to} {bridge_outer_in bridge_spine_out bridge_spine_in bridge_outer_out} {
    set from_port [$block findBTerm "$from\[$bit\]"]
    set to_port [$block findBTerm "$to\[$bit\]"]
    set missing {}
    foreach name [list "$from\[$bit\]" "$to\[$bit\]"] port [list $from_port $to_port] {
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend missing $name
      }
    }
    if {[llength $missing] > 0} {
      fail "port not found or unconnected: $missing"
      continue
    }
    set path [path_nets [$from_port getNet] [$to_port getNet]]
    if {[llength $path] == 0} {
      fail "no path through buffers and the bridge register from $from\[$bit\] to $to\[$bit\]"
      continue
    }
    foreach net $path {
      incr nets_checked
      lassign [net_wires $net] lengths vias stray
      set length 0
      set layers {}
      foreach layer [lsort [dict keys $lengths]] {
        set length [expr {$length + [dict get $lengths $layer]}]
        lappend layers [format "%s %.2f" $layer [microns [dict get $lengths $layer]]]
      }
      set total_length [expr {$total_length + $length}]
      set line [format "%s (%s to %s): %s, %.2f um, %d vias" [$net getName] "$from\[$bit\]" "$to\[$bit\]" \
        [join $layers ", "] [microns $length] $vias]
      if {[dict size $lengths] == 0} {
        fail "feedthrough net [$net getName] has no wires"
      } elseif {[llength $stray] > 0} {
        foreach layer [lsort -unique [lmap shape $stray {lindex $shape 0}]] {
          dict incr stray_nets $layer
        }
        fail "feedthrough net leaves $feedthrough_layer away from its pins, $line; [llength $stray] shapes, first [lrange $stray 0 2]"
      } else {
        incr nets_on_layer
        puts "NET $line"
      }
    }
  }
}

# VERDICT
set stray_layers {}
foreach layer [lsort [dict keys $stray_nets]] {
  if {$layer eq "via"} continue
  set length [expr {[dict exists $stray_length $layer] ? [dict get $stray_length $layer] : 0}]
  lappend stray_layers [format "%s %.1f um on %d nets" $layer [microns $length] [dict get $stray_nets $layer]]
}
if {[llength $stray_layers] > 0} {
  puts "wire off $feedthrough_layer away from pins: [join $stray_layers {, }]"
}
puts [format "FIGURE feedthrough_nets_on_%s %d of %d (%d bits each way, %.1f um of wire)" \
  $feedthrough_layer $nets_on_layer $nets_checked [expr {$last_bit + 1}] [microns $total_length]]
if {$failures > 0 || $nets_checked == 0} {
  puts "measure_feedthrough: $failures failures"
  exit 1
}
puts "measure_feedthrough: every feedthrough net runs on $feedthrough_layer alone"
