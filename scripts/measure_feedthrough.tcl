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
# Over the macro band the feedthrough stays on this layer. Outside the band
# it may take any layer to reach its registers and repeaters, but M6 carries
# only east-west jogs up to the length below. A wire or via off the layer
# over the band counts as pin access only inside the box of a cell or port
# of the same net, grown by the margin below.
set feedthrough_layer M5
set jog_layer M6
set jog_limit [ord::microns_to_dbu 5.0]
set access_margin [ord::microns_to_dbu 0.5]

# MACRO BAND
# The y extent of every SRAM macro of the layout.
set band_bottom {}
set band_top {}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  if {$band_bottom eq "" || [$box yMin] < $band_bottom} {
    set band_bottom [$box yMin]
  }
  if {$band_top eq "" || [$box yMax] > $band_top} {
    set band_top [$box yMax]
  }
  incr macros
}
if {$macros == 0} {
  fail "macro band not found: no macro in [$block getName]"
  set band_bottom 1
  set band_top 0
} else {
  puts [format "FIGURE feedthrough_macro_band y %.3f to %.3f um (%d macros)" \
    [microns $band_bottom] [microns $band_top] $macros]
}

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
# Breadth first from the input port's net through repeaters and the bridge
# register (D to its output) to the net of the output port. A repeater is any
# cell with one signal input and one output, since repair also takes clock
# inverters and delay cells. A scan input is never followed, so the chain
# through the register stays out.
proc signal_pins {master} {
  llength [lsearch -all -inline -not [lmap mterm [$master getMTerms] {$mterm getSigType}] {[PG]*}]
}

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
        set register [expr {[$master isSequential] && [$master getType] ne "BLOCK" && $pin eq "D"}]
        set repeater [expr {![$master isSequential] && [$master getType] ne "BLOCK" && [signal_pins $master] == 2}]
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

# PIN BOXES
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

proc in_band {y} {
  expr {$y >= $::band_bottom && $y <= $::band_top}
}

# WIRES OF A NET
# Returns a dict: length on each layer, via count, the shapes off the layer
# over the band, the M6 runs (north-south segments and east-west jogs), and
# the pin access over the band.
proc net_wires {net} {
  global feedthrough_layer jog_layer band_bottom band_top
  set result [dict create lengths {} vias 0 band_shapes {} band_length {} access 0 vertical {} horizontal {}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $result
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
      if {[llength $point] == 0} {
        dict set result lengths $layer [expr {[dict exists $result lengths $layer] ? [dict get $result lengths $layer] : 0}]
        set point $xy
        continue
      }
      lassign $point x0 y0
      lassign $xy x1 y1
      set point $xy
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      dict set result lengths $layer [expr {[dict exists $result lengths $layer] ? [dict get $result lengths $layer] + $length : $length}]

      # M6 runs
      if {$layer eq $jog_layer && $length > 0} {
        if {$x0 == $x1} {
          dict lappend result vertical [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
        } else {
          dict lappend result horizontal [list $y0 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
        }
      }

      # Part over the band
      if {$layer eq $feedthrough_layer} continue
      if {$x0 == $x1} {
        set low [expr {max(min($y0, $y1), $band_bottom)}]
        set high [expr {min(max($y0, $y1), $band_top)}]
        if {$high < $low || ($high == $low && $y0 != $y1)} continue
        set clipped [list $x0 $low $x1 $high]
        set inside [expr {$high - $low}]
      } else {
        if {![in_band $y0]} continue
        set clipped [list $x0 $y0 $x1 $y1]
        set inside $length
      }
      if {[at_pin $boxes $clipped]} {
        dict incr result access
        continue
      }
      dict lappend result band_shapes [format "%s wire at %.3f %.3f" $layer [microns [lindex $clipped 0]] [microns [lindex $clipped 1]]]
      dict set result band_length $layer [expr {[dict exists $result band_length $layer] ? [dict get $result band_length $layer] + $inside : $inside}]

    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      dict incr result vias
      if {[llength $point] == 0 || ![in_band [lindex $point 1]]} continue
      if {[at_pin $boxes $point]} {
        dict incr result access
        continue
      }
      dict lappend result band_shapes [format "via to %s at %.3f %.3f" $layer [microns [lindex $point 0]] [microns [lindex $point 1]]]
      dict set result band_length via [expr {[dict exists $result band_length via] ? [dict get $result band_length via] + 1 : 1}]

    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      # A patch sits at the last point of its path.
      if {$layer eq $feedthrough_layer || [llength $point] == 0 || ![in_band [lindex $point 1]]} continue
      if {[at_pin $boxes $point]} {
        dict incr result access
        continue
      }
      dict lappend result band_shapes [format "%s patch at %.3f %.3f" $layer [microns [lindex $point 0]] [microns [lindex $point 1]]]
      dict set result band_length $layer [expr {[dict exists $result band_length $layer] ? [dict get $result band_length $layer] : 0}]
    }
  }
  return $result
}

# East-west M6 segments on one track that touch or overlap form one jog.
proc jogs {segments} {
  set runs {}
  foreach segment [lsort -integer -index 1 [lsort -integer -index 0 $segments]] {
    lassign $segment y x0 x1
    if {[llength $runs] > 0} {
      lassign [lindex $runs end] last_y last_x0 last_x1
      if {$last_y == $y && $x0 <= $last_x1} {
        lset runs end [list $y $last_x0 [expr {max($x1, $last_x1)}]]
        continue
      }
    }
    lappend runs $segment
  }
  return $runs
}

# NETS OF EVERY BIT
set nets_checked 0
set nets_passing 0
set total_length 0
set band_nets 0
set band_length {}
set access_shapes 0
set vertical_nets 0
set vertical_length 0
set long_jog_nets 0
set jog_count 0
set longest_jog 0
set longest_jog_net ""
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
      set wires [net_wires $net]
      set lengths [dict get $wires lengths]
      set length 0
      set layers {}
      foreach layer [lsort [dict keys $lengths]] {
        set length [expr {$length + [dict get $lengths $layer]}]
        lappend layers [format "%s %.2f" $layer [microns [dict get $lengths $layer]]]
      }
      set total_length [expr {$total_length + $length}]
      set line [format "%s (%s to %s): %s, %.2f um, %d vias" [$net getName] "$from\[$bit\]" "$to\[$bit\]" \
        [join $layers ", "] [microns $length] [dict get $wires vias]]
      set access_shapes [expr {$access_shapes + [dict get $wires access]}]
      if {[dict size $lengths] == 0} {
        fail "feedthrough net [$net getName] has no wires"
        continue
      }
      set passing 1

      # Off M5 over the band
      set shapes [dict get $wires band_shapes]
      if {[llength $shapes] > 0} {
        set passing 0
        incr band_nets
        dict for {layer amount} [dict get $wires band_length] {
          dict incr band_length $layer $amount
        }
        fail "feedthrough net leaves $feedthrough_layer over the macro band, $line; [llength $shapes] shapes, first [lrange $shapes 0 2]"
      }

      # North-south M6
      set vertical [dict get $wires vertical]
      if {[llength $vertical] > 0} {
        set passing 0
        incr vertical_nets
        set run_length 0
        foreach segment $vertical {
          lassign $segment x y0 y1
          set run_length [expr {$run_length + $y1 - $y0}]
        }
        set vertical_length [expr {$vertical_length + $run_length}]
        lassign [lindex $vertical 0] x y0 y1
        fail [format "feedthrough net runs north-south on %s, %s; %.2f um in %d segments, first at x %.3f y %.3f to %.3f" \
          $jog_layer $line [microns $run_length] [llength $vertical] [microns $x] [microns $y0] [microns $y1]]
      }

      # East-west M6 jogs
      set long_jogs {}
      foreach run [jogs [dict get $wires horizontal]] {
        lassign $run y x0 x1
        incr jog_count
        if {$x1 - $x0 > $longest_jog} {
          set longest_jog [expr {$x1 - $x0}]
          set longest_jog_net [$net getName]
        }
        if {$x1 - $x0 > $jog_limit} {
          lappend long_jogs [format "%.2f um at y %.3f x %.3f" [microns [expr {$x1 - $x0}]] [microns $y] [microns $x0]]
        }
      }
      if {[llength $long_jogs] > 0} {
        set passing 0
        incr long_jog_nets
        fail [format "feedthrough net has an %s jog over %.1f um, %s; %s" $jog_layer [microns $jog_limit] $line \
          [join [lrange $long_jogs 0 2] ", "]]
      }

      if {$passing} {
        incr nets_passing
        puts "NET $line"
      }
    }
  }
}

# VERDICT
set band_layers {}
foreach layer [lsort [dict keys $band_length]] {
  if {$layer eq "via"} {
    lappend band_layers "[dict get $band_length via] vias"
  } else {
    lappend band_layers [format "%s %.1f um" $layer [microns [dict get $band_length $layer]]]
  }
}
if {[llength $band_layers] == 0} {
  set band_layers none
}
puts [format "FIGURE feedthrough_nets_passing %d of %d (%d bits each way, %.1f um of wire)" \
  $nets_passing $nets_checked [expr {$last_bit + 1}] [microns $total_length]]
puts [format "FIGURE feedthrough_off_%s_over_band %d nets, %s" $feedthrough_layer $band_nets [join $band_layers ", "]]
puts [format "FIGURE feedthrough_pin_access_over_band %d shapes" $access_shapes]
puts [format "FIGURE feedthrough_%s_north_south %d nets, %.1f um" $jog_layer $vertical_nets [microns $vertical_length]]
puts [format "FIGURE feedthrough_%s_longest_jog %.3f um (%s), %d jogs, %d nets over %.1f um" $jog_layer \
  [microns $longest_jog] [expr {$longest_jog_net eq "" ? "none" : $longest_jog_net}] $jog_count $long_jog_nets \
  [microns $jog_limit]]
if {$failures > 0 || $nets_checked == 0} {
  puts "measure_feedthrough: $failures failures"
  exit 1
}
puts "measure_feedthrough: every feedthrough net stays on $feedthrough_layer over the macro band, with $jog_layer jogs only"
