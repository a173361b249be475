foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set failures 0

proc result {ok text} {
  global failures
  if {$ok} {
    puts "PASS: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

proc microns {value} {
  ord::dbu_to_microns $value
}

# TARGETS
# Port prefixes by edge, in the partition's own coordinates (spine at the top).
set edge_of_prefix {
  lane_ bottom
  bridge_outer_ bottom
  bridge_spine_ top
  xbar_ top
  cfg_ top
  scan_ top
  clk top
  rst_n top
}
set utilization_range {0.50 0.62}
set top_layer M6
set supply_pin_layer M6
set scan_chains 8
set feedthrough_band_max 32.0
set channel_range {10.0 14.0}

# FLOW SETTINGS
set settings {}
set config [open $::env(CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    return ""
  }
  return [dict get $settings $name]
}

result [expr {[setting MAX_ROUTING_LAYER] eq $top_layer}] \
  "routing layers end at $top_layer (MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER])"
result [expr {[setting SCAN_CHAINS] == $scan_chains}] "flow stitches $scan_chains chains (SCAN_CHAINS [setting SCAN_CHAINS])"

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
result [expr {$aspect <= 1.05}] [format "near-square outline %.2f x %.2f um" $die_width $die_height]

set cell_area 0.0
set macro_area 0.0
set macros {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match "CORE_SPACER" [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$master isSequential] && [$master getType] ne "BLOCK" && ![string match ICG* [$master getName]]} {
    lappend flops $inst
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign $utilization_range low high
result [expr {$utilization >= $low && $utilization <= $high}] \
  [format "utilization %.1f%% (cells %.0f, macros %.0f, core %.0f um2)" [expr {100 * $utilization}] $cell_area $macro_area $core_area]

# CELLS AT A MACRO'S PINS
# Registers, inverters and buffers up to four cells away from the pins.
proc pin_reach {macro} {
  set reached {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getName] eq "clk"} continue
    set nets [list $net]
    for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {[dict exists $reached $inst]} continue
          set master [$inst getMaster]
          if {[$master isSequential] && [$master getType] ne "BLOCK"} {
            dict set reached $inst 1
          } elseif {[regexp {^(INV|BUF|HB)} [$master getName]]} {
            dict set reached $inst 1
            foreach pin [$inst getITerms] {
              if {[[$pin getMTerm] getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL"} {
                lappend next [$pin getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return $reached
}

# MACRO BAND AND ORIENTATION
# Banks stand in one band and pair up across channels: a mirrored bank (MY,
# pins on its right) faces an upright one (R0, pins on its left).
set banks {}
set tables {}
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend banks $inst }
    fakeram7_256x32 { lappend tables $inst }
  }
}
result [expr {[llength $banks] == 6 && [llength $tables] == 1}] \
  "six banks and one route table ([llength $banks] and [llength $tables])"

set band_bottoms [lsort -unique [lmap bank $banks {[$bank getBBox] yMin}]]
result [expr {[llength $band_bottoms] == 1}] "banks stand in one band"

set channels {}
set unpaired {}
foreach bank $banks {
  if {[$bank getOrient] ne "MY"} continue
  set box [$bank getBBox]
  set partner ""
  foreach other $banks {
    set other_box [$other getBBox]
    if {[$other getOrient] eq "R0" && [$other_box yMin] == [$box yMin] && [$other_box xMin] > [$box xMax]} {
      if {$partner eq "" || [$other_box xMin] < [[$partner getBBox] xMin]} {
        set partner $other
      }
    }
  }
  if {$partner eq ""} {
    lappend unpaired [$bank getName]
    continue
  }
  set gap [microns [expr {[[$partner getBBox] xMin] - [$box xMax]}]]
  lassign $channel_range low high
  if {$gap < $low || $gap > $high} {
    lappend unpaired "[$bank getName] ([format %.2f $gap] um channel)"
    continue
  }
  lappend channels [list [$box xMax] [$box yMin] [[$partner getBBox] xMin] [$box yMax] $bank $partner]
}
result [expr {[llength $channels] == 3 && [llength $unpaired] == 0}] \
  "banks face each other in pairs across channels of $channel_range um ([llength $channels] pairs; unpaired: $unpaired)"

foreach table $tables {
  set box [$table getBBox]
  set ends_band [expr {[$box yMin] == [lindex $band_bottoms 0]}]
  foreach bank $banks {
    if {[[$bank getBBox] xMin] < [$box xMin]} {
      set ends_band 0
    }
  }
  result [expr {$ends_band && [$table getOrient] eq "R0"}] \
    "route table at the band's end, pins towards the core edge ([$table getOrient])"
  set registers 0
  foreach inst [dict keys [pin_reach $table]] {
    incr registers [[$inst getMaster] isSequential]
  }
  if {$registers > 0} {
    set strip [ord::microns_to_dbu [setting ROUTE_TABLE_STRIP]]
    lappend channels [list [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax] $table]
  } else {
    puts "NOTE: no register at the route table's pins, so it has no strip of its own"
  }
}

# CHANNEL KEEP-OUTS
# A channel holds only the registers at its macros' pins, buffers and
# inverters (on the pin nets, for repair or for hold), taps and fillers.
set intruders {}
set intruder_channels {}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set allowed {}
  foreach macro [lrange $channel 4 end] {
    set allowed [dict merge $allowed [pin_reach $macro]]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || ![$inst isPlaced]} continue
    if {[regexp {^(TAPCELL|FILL|DECAP|BUF|INV|HB)} [$master getName]]} continue
    lassign [$inst getLocation] x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 && ![dict exists $allowed $inst]} {
      lappend intruders [$inst getName]
      dict incr intruder_channels [format "%.1f-%.1f" [microns $x0] [microns $x1]]
    }
  }
}
result [expr {[llength $intruders] == 0}] \
  "macro channels hold only pin registers and their buffers ([llength $intruders] other cells[expr {[llength $intruders] ? ", first [lindex $intruders 0], by channel $intruder_channels" : ""}])"

# PIN SIDES
proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    [expr {$y - [$die yMin]}] bottom \
    [expr {[$die yMax] - $y}] top \
    [expr {$x - [$die xMin]}] left \
    [expr {[$die xMax] - $x}] right]
  set best [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  return $best
}

proc pin_layer {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return ""
}

set misplaced {}
set unknown {}
set bad_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  set layer [pin_layer $bterm]
  if {$type in {POWER GROUND}} {
    if {$layer ne $supply_pin_layer} {
      lappend bad_layers "$name on $layer"
    }
    continue
  }
  set expected ""
  dict for {prefix edge} $edge_of_prefix {
    if {[string match "$prefix*" $name]} {
      set expected $edge
      break
    }
  }
  if {$expected eq ""} {
    lappend unknown $name
    continue
  }
  if {[edge_of $bterm] ne $expected} {
    lappend misplaced "$name on [edge_of $bterm]"
  }
  if {$layer ni {M2 M3 M4 M5 M6}} {
    lappend bad_layers "$name on $layer"
  }
}
result [expr {[llength $misplaced] == 0 && [llength $unknown] == 0}] \
  "every port prefix on its edge ([llength $misplaced] misplaced [lrange $misplaced 0 3], [llength $unknown] without a rule [lrange $unknown 0 3])"
result [expr {[llength $bad_layers] == 0}] \
  "signal pins within M2 to $top_layer, supply pins on $supply_pin_layer ([lrange $bad_layers 0 3])"

# FEEDTHROUGH BAND
# Bit i goes straight across: outer_in and spine_out share an x, as do
# spine_in and outer_out, all on M5, in one band clear of the crossbar pins.
proc pin_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  set box [$bterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

set crooked {}
set band {}
set bit 0
while {[pin_x "bridge_outer_in\[$bit\]"] ne ""} {
  foreach {from to} {bridge_outer_in bridge_spine_out bridge_spine_in bridge_outer_out} {
    set from_x [pin_x "$from\[$bit\]"]
    set to_x [pin_x "$to\[$bit\]"]
    if {$to_x eq "" || $from_x != $to_x} {
      lappend crooked "$from\[$bit\]"
    }
    foreach name [list "$from\[$bit\]" "$to\[$bit\]"] {
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL"} {
        lappend band [pin_x $name]
        if {[pin_layer $bterm] ne "M5"} {
          lappend crooked "$name on [pin_layer $bterm]"
        }
      }
    }
  }
  incr bit
}
result [expr {$bit > 0 && [llength $crooked] == 0}] \
  "bridge bits go straight across on M5 ($bit bits, [llength $crooked] faults [lrange $crooked 0 3])"
set crossbar_x [lmap bterm [$block getBTerms] {
  if {![string match xbar_* [$bterm getName]]} continue
  microns [pin_x [$bterm getName]]
}]
if {[llength $band] > 0 && [llength $crossbar_x] > 0} {
  set band_left [microns [tcl::mathfunc::min {*}$band]]
  set band_right [microns [tcl::mathfunc::max {*}$band]]
  set crossbar_left [tcl::mathfunc::min {*}$crossbar_x]
  set crossbar_right [tcl::mathfunc::max {*}$crossbar_x]
  result [expr {$band_right - $band_left <= $feedthrough_band_max && ($band_right < $crossbar_left || $band_left > $crossbar_right)}] \
    [format "feedthrough band %.2f to %.2f um, clear of the crossbar pins at %.2f to %.2f um" \
      $band_left $band_right $crossbar_left $crossbar_right]
} else {
  result 0 "feedthrough band and crossbar pins present"
}

# SCAN CHAINS
# Each chain is followed from scan_in to scan_out. From a net the next link
# is an SI pin, reached directly or through a few buffers or inverters (hold
# repair), or else the scan_out port.
proc next_link {net scan_out_net} {
  set nets [list $net]
  for {set depth 0} {$depth < 5 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq $scan_out_net} {
        return port
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
          return $iterm
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}

set on_chain {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    result 0 "scan chain $chain has ports"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set ends_at_port 0
  while {$net ne "NULL"} {
    set link [next_link $net [$scan_out getNet]]
    if {$link eq "port"} {
      set ends_at_port 1
      break
    }
    if {$link eq ""} break
    set inst [$link getInst]
    if {[dict exists $on_chain $inst]} break
    dict set on_chain $inst $chain
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  result [expr {$ends_at_port && $length > 0}] "scan chain $chain runs from scan_in to scan_out through $length flops"
}
set plain [lmap flop $flops {
  if {[[$flop getMaster] findMTerm SI] ne "NULL"} continue
  $flop getName
}]
set off_chain [lmap flop $flops {
  if {[dict exists $on_chain $flop]} continue
  $flop getName
}]
result [expr {[llength $plain] == 0}] "every flop is a scan flop ([llength $plain] plain, first [lindex $plain 0])"
result [expr {[llength $off_chain] == 0 && [llength $flops] > 0}] \
  "every flop is on one chain ([dict size $on_chain] of [llength $flops]; off the chains [lrange $off_chain 0 3])"

# SUPPLY VIAS AT MACRO PINS
# A macro's signal pins are M4 stubs on its pin edge, and its supply bars
# start 24 nm inside them. Where a supply strap crosses the pin edge, its via
# down to the bar lands beside the stubs, and the router's wire into a stub
# then breaks the 40 nm M4 spacing. No supply via may come within 40 nm of
# the band that a macro's signal pins span.
set spacing [ord::microns_to_dbu 0.040]
set pin_bands {}
foreach inst $macros {
  set band {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {$band eq ""} {
      set band [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $band x0 y0 x1 y1
      set band [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  if {$band ne ""} {
    lappend pin_bands [list [$inst getName] {*}$band]
  }
}
set near_vias {}
set supply_vias 0
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      incr supply_vias
      foreach band $pin_bands {
        lassign $band name x0 y0 x1 y1
        if {[$sbox xMin] < $x1 + $spacing && [$sbox xMax] > $x0 - $spacing \
            && [$sbox yMin] < $y1 && [$sbox yMax] > $y0} {
          lappend near_vias "[$net getName] at ([format %.3f [microns [$sbox xMin]]], [format %.3f [microns [$sbox yMin]]]) by $name"
        }
      }
    }
  }
}
result [expr {$supply_vias > 0 && [llength $near_vias] == 0}] \
  "no supply via within 40 nm of a macro's signal pins ([llength $near_vias] of $supply_vias vias[expr {[llength $near_vias] ? ": [lrange $near_vias 0 3]" : ""}])"

# SCAN ENABLE TREE
set scan_enable [$block findBTerm scan_en]
set loads {}
if {$scan_enable ne "NULL"} {
  set loads [lmap iterm [[$scan_enable getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}
result [expr {[llength $loads] > 0 && [llength $loads] <= 32}] \
  "scan_en drives its own buffer tree ([llength $loads] loads on the port's net)"

# VERDICT
if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
