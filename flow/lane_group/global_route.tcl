# DONT-USE LIST
source $::env(PROJECT_DIR)/flow/scripts/dont_use.tcl

# ROUTING LAYERS
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# MACRO BAND
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set band_bottom {}
set band_top {}
set banks {}
set tables {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  if {$band_bottom eq "" || [$box yMin] < $band_bottom} {
    set band_bottom [$box yMin]
  }
  if {$band_top eq "" || [$box yMax] > $band_top} {
    set band_top [$box yMax]
  }
  if {[$master getName] eq "fakeram7_256x32"} {
    lappend tables $box
  } else {
    lappend banks [list [$box xMin] [$box xMax]]
  }
}
if {[llength $tables] != 1 || [llength $banks] == 0} {
  error "expected one route table and the banks, found [llength $tables] and [llength $banks]"
}
set table [lindex $tables 0]
lassign [lindex [lsort -integer -index 0 $banks] 0] bank_left bank_right

# The route table's strip holds the rows beside its pins, which the band end
# keep-out of the floorplan left in place.
set strip_left [$table xMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= [$table xMin] && [$box yMin] >= [$table yMin] && [$box yMax] <= [$table yMax]} {
    set strip_left [expr {min($strip_left, [$box xMin])}]
  }
}

# BRIDGE FEEDTHROUGH
# Every net reached from a bridge input port through repeaters (one signal
# input, one output) and the bridge register (D to its output), which holds
# each path to the partner port at the other edge.
proc signal_pins {master} {
  llength [lsearch -all -inline -not [lmap mterm [$master getMTerms] {$mterm getSigType}] {[PG]*}]
}

proc feedthrough_slots {block} {
  set slot_of {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^bridge_(outer|spine)_in\[\d+\]$} [$bterm getName]]} continue
    set box [$bterm getBBox]
    set slot [expr {([$box xMin] + [$box xMax]) / 2}]
    set frontier [list [$bterm getNet]]
    while {[llength $frontier] > 0} {
      set next {}
      foreach net $frontier {
        dict set slot_of [$net getName] $slot
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set master [[$iterm getInst] getMaster]
          if {[$master getType] eq "BLOCK"} continue
          set register [expr {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"}]
          set repeater [expr {![$master isSequential] && [signal_pins $master] == 2}]
          if {!$register && !$repeater} continue
          foreach output [[$iterm getInst] getITerms] {
            set out_net [$output getNet]
            if {![$output isOutputSignal] || $out_net eq "NULL" || [dict exists $slot_of [$out_net getName]]} continue
            lappend next $out_net
          }
        }
      }
      set frontier $next
    }
  }
  return $slot_of
}

set slot_of [feedthrough_slots $block]
set feedthrough [dict map {name slot} $slot_of {$block findNet $name}]
puts "bridge feedthrough: [dict size $feedthrough] nets"

# CELLS OVER THEIR SLOTS
# Repair places feedthrough cells away from the pin slot of their bit:
# repeaters beyond the end of the pin band, whose net then crosses the macro
# band over the channel on M4, and bridge registers anywhere across their
# region, whose net then enters the band beside its column and jogs at its
# edge. Each cell further than FEEDTHROUGH_SLOT_REACH from its slot is moved
# over it and legalized. Moved to the band's end they crowded its last
# tracks, and a net there found none.
set reach [ord::microns_to_dbu $::env(FEEDTHROUGH_SLOT_REACH)]
set moved 0
dict for {name net} $feedthrough {
  set slot [dict get $slot_of $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    if {[$inst isFixed] || abs(([$box xMin] + [$box xMax]) / 2 - $slot) <= $reach} continue
    $inst setLocation [expr {$slot - [$box dx] / 2}] [$box yMin]
    incr moved
  }
}
puts "bridge feedthrough: $moved cells moved over their pin slots"

# OUTPUT BUFFERS AT THEIR PINS
# An output buffer that repair left inside the core drives the wire to its
# pin, and its slow edge then slows the top's port buffer too (up to 107 ps
# of wire on lane_group_route_11). Each output port's buffer outside the
# bridge band is moved to its pin.
set at_pins 0
set core_box [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [string match bridge_* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[$inst isFixed] || ![string match BUF* [[$inst getMaster] getName]]} continue
  set pin [$bterm getBBox]
  set box [$inst getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2 - [$box dx] / 2, [$core_box xMin]), [$core_box xMax] - [$box dx])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2 - [$box dy] / 2, [$core_box yMin]), [$core_box yMax] - [$box dy])}]
  $inst setLocation $x $y
  incr at_pins
}
puts "output buffers moved to their pins: $at_pins"

# PORT BUFFERS
# Repair's logic rebuilds can fold a port's buffer into the logic behind it:
# lane_tx_ready[2] met a gate directly on lane_group_route_13, which
# sign-off's port buffer check failed. A port that meets anything but one
# buffer gets a buffer at its pin again, and later repair leaves every net
# between a port and its buffer as it is.
set inserted 0
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} continue
  set first_master [[[lindex $iterms 0] getInst] getMaster]
  set buffered [expr {[llength $iterms] == 1 && [string match BUF* [$first_master getName]]}]
  if {!$buffered} {
    set pin [$bterm getBBox]
    set x [ord::dbu_to_microns [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core_box xMin]), [$core_box xMax])}]]
    set y [ord::dbu_to_microns [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core_box yMin]), [$core_box yMax])}]]
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) -location [list $x $y] \
      -buffer_name port_buffer -net_name port_net
    puts "port buffer inserted at [$bterm getName]"
    incr inserted
  }
  lappend port_nets [[$bterm getNet] getName]
}
set_dont_touch [get_nets $port_nets]
puts "port buffers inserted: $inserted; [llength $port_nets] port nets left to themselves"
if {$moved + $at_pins + $inserted > 0} {
  detailed_placement
}

# FEEDTHROUGH ON M5
# The nets keep to M5, and leave it only on the ways into their pins. A
# crossing is 166 um and its reach to the cells in the strips a few um, so
# 200 um bounds every net, and the bound has them routed first.
source $::env(NET_ROUTING_TCL)
route_nets_within [dict keys $feedthrough] M5 200

# OBSTRUCTIONS OVER THE BAND
# Wherever a horizontal layer is open over the macro band under the
# feedthrough, the router takes it for jogs between M5 tracks. Over the band
# from the core edge to the first channel, M6 carries only the supply straps.
# The band end keep-out holds no cell, so M2 to M4 are closed there. In the
# route table's strip M4 stays open only next to the table's pin edge, where
# its pins are reached.
set pin_edge [expr {[$table xMin] - [ord::microns_to_dbu 0.3]}]
set keep_out_right [expr {min($strip_left, $pin_edge)}]
set obstructions [list \
  M6 [$core xMin] $band_bottom $bank_right $band_top \
  M2 [$core xMin] $band_bottom $keep_out_right $band_top \
  M3 [$core xMin] $band_bottom $keep_out_right $band_top \
  M4 [$core xMin] $band_bottom $keep_out_right $band_top \
  M2 $strip_left [$table yMax] $bank_left $band_top \
  M4 $strip_left [$table yMax] $bank_left $band_top \
  M4 $strip_left [$table yMin] $pin_edge [$table yMax]]
foreach {layer x0 y0 x1 y1} $obstructions {
  if {$x1 <= $x0 || $y1 <= $y0} continue
  odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
  puts [format "obstruction on %s x %.3f to %.3f, y %.3f to %.3f" $layer \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1]]
}
