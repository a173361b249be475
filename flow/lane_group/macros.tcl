# The seven macros stand in one band across the middle of the core. From the
# left: the route table, two pairs of ingress banks and the pair of egress
# banks. Macro pins are all on the left edge, so the left macro of each pair
# is mirrored (MY) and both face a shared channel that holds their pin
# registers. The route table faces left, towards the header parse in the
# outer strip, and its pin registers sit in a strip of their own.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set banks [macros_of fakeram_256x128]
set tables [macros_of fakeram7_256x32]
if {[llength $banks] != 6 || [llength $tables] != 1} {
  error "expected 6 banks and 1 route table, found [llength $banks] and [llength $tables]"
}

# Banks pair by name: the four ingress banks sort ahead of the two egress
# banks, and each pair holds two neighbours.
set egress [lsearch -all -inline -glob [lmap bank $banks {$bank getName}] *egress*]
set ingress [lsearch -all -inline -not -glob [lmap bank $banks {$bank getName}] *egress*]
if {[llength $egress] != 2} {
  error "expected 2 egress banks by name, found: $egress"
}
set order [concat $ingress $egress]

# PIN CELLS
# The kit's flops have an inverting output, so a register often reaches its
# macro pin through one inverter, which goes with it.
proc pin_cells {macro_names} {
  set block [ord::get_db_block]
  set cells {}
  foreach name $macro_names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue

      # A clock gate in front of the macro stands at its clk pin. Outside
      # the channel it would go above the band, and for the route table
      # above the cut rows, 40 um from the pin.
      if {[[$iterm getMTerm] getName] eq "clk"} {
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {[$other isOutputSignal] && [[$inst getMaster] isSequential] && [$inst getRegion] eq "NULL"} {
            dict set cells [$inst getName] $inst
          }
        }
        continue
      }
      if {[$net getSigType] ne "SIGNAL"} continue

      # Inputs are traced back to their drivers, outputs on to their loads.
      set backward [$iterm isInputSignal]
      set nets [list $net]
      for {set depth 0} {$depth < 2 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
          foreach other [$net getITerms] {
            if {$backward != [$other isOutputSignal]} continue
            set inst [$other getInst]
            set master [$inst getMaster]
            if {[$inst getRegion] ne "NULL" || [$master getType] eq "BLOCK"} continue
            if {[$master isSequential]} {
              dict set cells [$inst getName] $inst
            } elseif {[regexp {^(INV|BUF)x} [$master getName]]} {
              dict set cells [$inst getName] $inst
              set through [expr {$backward ? [$inst getFirstInput] : [$inst getFirstOutput]}]
              if {$through ne "NULL" && [$through getNet] ne "NULL"} {
                lappend next [$through getNet]
              }
            }
          }
        }
        set nets $next
      }
    }
  }
  return $cells
}

# GEOMETRY
set site 0.054
set grid 2.16
set bank_width 16.72
set bank_height 84.0
set table_width 8.36

# The route table's strip is left out when no register sits at its pins.
set table_cells [pin_cells [[lindex $tables 0] getName]]
set table_strip $::env(ROUTE_TABLE_STRIP)
if {[dict size $table_cells] == 0} {
  set table_strip 0.0
}

proc snap {value step origin} {
  expr {$origin + $step * ceil(($value - $origin) / $step - 1e-6)}
}

# The band is centred in the core. Where the core is wider than the band,
# the rest is open to logic at both ends.
set channel $::env(MACRO_CHANNEL)
set band_width [expr {$table_strip + $table_width + 6 * $bank_width + 3 * $channel}]
set band_left [expr {($core_left + $core_right - $band_width) / 2}]
if {$band_left < $core_left} {
  error "the macro band of [format %.2f $band_width] um is wider than the core"
}
set band_bottom [expr {$grid * floor(($core_bottom + $core_top - $bank_height) / 2 / $grid)}]
set table_x [snap [expr {$band_left + $table_strip}] $site $core_left]
set first_bank_x [expr {$table_x + $table_width}]
puts "band at x [format %.2f $band_left] y [format %.2f $band_bottom], [format %.2f $band_width] um wide"

# PLACEMENT
proc place_fixed {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

place_fixed [[lindex $tables 0] getName] $table_x $band_bottom R0

# Macros that stand back to back abut exactly. Snapped to sites they left
# gaps of 10 to 20 nm between their obstructions, which break the metal
# spacing rules on M1 to M4.
set channels {}
set next_x $first_bank_x
for {set pair 0} {$pair < 3} {incr pair} {
  set left_x $next_x
  set right_x [snap [expr {$left_x + $bank_width + $channel}] $site $core_left]
  set next_x [expr {$right_x + $bank_width}]
  place_fixed [lindex $order [expr {2 * $pair}]] $left_x $band_bottom MY
  place_fixed [lindex $order [expr {2 * $pair + 1}]] $right_x $band_bottom R0
  lappend channels [list [expr {$left_x + $bank_width}] $band_bottom $right_x [expr {$band_bottom + $bank_height}] \
    [lindex $order [expr {2 * $pair}]] [lindex $order [expr {2 * $pair + 1}]]]
}
if {$table_strip > 0} {
  lappend channels [list [snap $band_left $site $core_left] $band_bottom $table_x [expr {$band_bottom + $bank_height / 2}] \
    [[lindex $tables 0] getName]]
}

# CHANNEL KEEP-OUTS
# Each channel is an exclusive region that only the registers at its macros'
# pins may enter, so the placer keeps other logic in the strips above and
# below the band.
set number 0
foreach channel_box $channels {
  lassign $channel_box x0 y0 x1 y1
  set macro_names [lrange $channel_box 4 end]
  set cells [pin_cells $macro_names]

  set region [odb::dbRegion_create $block "macro_channel_$number"]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  $region setRegionType EXCLUSIVE
  dict for {name inst} $cells {
    $region addInst $inst
  }
  puts "macro_channel_$number: [dict size $cells] pin cells for $macro_names"
  incr number
}

# BAND END KEEP-OUT
# The rows left of the first bank, beside and above the route table, are cut
# away, so that no register or repeater of the bridge feedthrough stands
# inside the macro band and pulls its wires off M5 there. Cutting the rows is
# the keep-out that placement and every later repair respect: a region
# without members was ignored, and a blockage over the rows' tap cells fails
# the placement check.
set strip_left [snap $band_left $site $core_left]
set table_top [ord::dbu_to_microns [[[lindex $tables 0] getBBox] yMax]]
set band_top [expr {$band_bottom + $bank_height}]
set keep_outs [list \
  [list $core_left $band_bottom $strip_left $band_top] \
  [list $strip_left $table_top $first_bank_x $band_top]]

foreach keep_out $keep_outs {
  lassign [lmap value $keep_out {ord::microns_to_dbu $value}] x0 y0 x1 y1
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} continue
    set row_site [$row getSite]
    set site_width [$row_site getWidth]
    set name [$row getName]
    set orientation [$row getOrient]
    set row_y [$box yMin]

    # Row pieces on either side
    set pieces {}
    set left_sites [expr {($x0 - [$box xMin]) / $site_width}]
    if {$left_sites > 0} {
      lappend pieces [list [$box xMin] $left_sites]
    }
    set right_x [expr {[$box xMin] + $site_width * int(ceil(($x1 - [$box xMin]) / double($site_width)))}]
    set right_sites [expr {([$box xMax] - $right_x) / $site_width}]
    if {$right_sites > 0} {
      lappend pieces [list $right_x $right_sites]
    }

    odb::dbRow_destroy $row
    set number 0
    foreach piece $pieces {
      lassign $piece x count
      odb::dbRow_create $block "${name}_$number" $row_site $x $row_y $orientation HORIZONTAL $count $site_width
      incr number
    }
    incr cut
  }
  lassign $keep_out x0 y0 x1 y1
  puts [format "band end keep-out x %.3f to %.3f, y %.3f to %.3f: %d rows cut" $x0 $x1 $y0 $y1 $cut]
}

# BRIDGE REGISTERS
# The bridge registers stand at the outer edge under their pins, so that the
# outer ports' paths are short and the crossing of the partition falls on
# the spine side, whose budgets have room (doc/budgets.rst). Later buffers
# may share the region.
set bridge_x {}
foreach bterm [$block getBTerms] {
  if {![string match bridge_outer_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  lappend bridge_x [$box xMin] [$box xMax]
}
set region [odb::dbRegion_create $block bridge_registers]
odb::dbBox_create $region [tcl::mathfunc::min {*}$bridge_x] [$core yMin] [tcl::mathfunc::max {*}$bridge_x] \
  [expr {[$core yMin] + [ord::microns_to_dbu $::env(BRIDGE_REGISTER_DEPTH)]}]
$region setRegionType INCLUSIVE
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_bridge_(south|north)\.data_out} [$inst getName]]} {
    $region addInst $inst
    incr members
  }
}
puts "bridge_registers: $members registers within [format %.2f $::env(BRIDGE_REGISTER_DEPTH)] um of the outer edge"
