# The spine edge is the top edge and the outer edge the bottom edge, in the
# partition's own coordinates. Left and right edges carry no pins.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]

# BRIDGE FEEDTHROUGH
# Both directions of the bridge run straight across on M5, in a band at the
# same x on both edges. Slot 2i carries the south-going bit i (outer_in to
# spine_out) and slot 2i+1 the north-going bit i (spine_in to outer_out), so
# each register stage has its input and output pins on one vertical track.
# Slots skip the M5 supply straps, whose pitch and offset the grid shares.
set strap_pitch $::env(PDN_M5_PITCH)
set strap_start [expr {$core_left + $::env(PDN_M5_OFFSET) - 0.1}]
set strap_end [expr {$core_left + $::env(PDN_M5_OFFSET) + $::env(PDN_M5_SPAN) + 0.1}]
set track_pitch 0.048
set track_offset 0.012
set slot_pitch [expr {2 * $track_pitch}]
set bridge_width [llength [get_ports bridge_outer_in*]]

set slots {}
set x [expr {$track_offset + $track_pitch * round(($::env(BRIDGE_BAND_LEFT) - $track_offset) / $track_pitch)}]
while {[llength $slots] < 2 * $bridge_width} {
  set phase [expr {fmod($x - $core_left, $strap_pitch) + $core_left}]
  if {$phase < $strap_start || $phase > $strap_end} {
    lappend slots $x
    set x [expr {$x + $slot_pitch}]
  } else {
    set x [expr {$x + $track_pitch}]
  }
}
set bridge_band_right [lindex $slots end]
puts "bridge band [format %.3f [lindex $slots 0]] to [format %.3f $bridge_band_right] um"

for {set bit 0} {$bit < $bridge_width} {incr bit} {
  set south [lindex $slots [expr {2 * $bit}]]
  set north [lindex $slots [expr {2 * $bit + 1}]]
  place_pin -pin_name "bridge_outer_in\[$bit\]" -layer M5 -location [list $south 0] -force_to_die_boundary
  place_pin -pin_name "bridge_spine_out\[$bit\]" -layer M5 -location [list $south $die_height] -force_to_die_boundary
  place_pin -pin_name "bridge_spine_in\[$bit\]" -layer M5 -location [list $north $die_height] -force_to_die_boundary
  place_pin -pin_name "bridge_outer_out\[$bit\]" -layer M5 -location [list $north 0] -force_to_die_boundary
}

# CLOCK
# clk enters at the centre of the spine edge, where the top's tree reaches it.
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

# OTHER PORTS
# Crossbar ports sit around the centre of the spine edge, configuration,
# reset and scan ports beside them, lanes along the outer edge. The bridge
# band is closed to other pins on both edges.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set centre [expr {$die_width / 2}]
set crossbar_half $::env(CROSSBAR_PINS_HALF_WIDTH)
set_io_pin_constraint -pin_names [port_names {xbar_*}] \
  -region "top:[expr {$centre - $crossbar_half}]-[expr {$centre + $crossbar_half}]"
set_io_pin_constraint -pin_names [port_names {cfg_* scan_* rst_n}] -region top:*
set_io_pin_constraint -pin_names [port_names {lane_*}] -region bottom:*

set band_left [expr {[lindex $slots 0] - 1.0}]
set band_right [expr {$bridge_band_right + 1.0}]
place_pins -hor_layers M4 -ver_layers M5 \
  -exclude left:* -exclude right:* \
  -exclude top:$band_left-$band_right -exclude bottom:$band_left-$band_right
