# PARTITION PLACEMENT
# u_lg0 to u_lg2 form the south row from west to east and stand upright,
# u_lg3 to u_lg5 form the north row and are mirrored about x, so every
# partition's spine edge faces the spine. The middle column carries the
# bridge, which the check below holds to the netlist.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set channel $::env(TOP_CHANNEL)
set spine $::env(TOP_SPINE)

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane_group"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 6} {
  utl::error FLW 901 "Expected six lane_group instances, found [llength $partitions]"
}

set partition_width [ord::dbu_to_microns [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [ord::dbu_to_microns [[[lindex $partitions 0] getMaster] getHeight]]
set west_edge [expr {($die_width - 3 * $partition_width - 2 * $channel) / 2}]
set south_row [expr {$die_height / 2 - $spine / 2 - $partition_height}]
set north_row [expr {$die_height / 2 + $spine / 2}]

foreach inst $partitions {
  set name [$inst getName]
  if {![regexp {^u_lg([0-5])$} $name -> group]} {
    utl::error FLW 902 "Partition instance $name is not named u_lg0 to u_lg5"
  }
  set column [expr {$group % 3}]
  set x [expr {$west_edge + $column * ($partition_width + $channel)}]
  if {$group < 3} {
    set y $south_row
    set orientation R0
  } else {
    set y $north_row
    set orientation MX
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# BRIDGE COLUMN CHECK
foreach {port group} {bridge_host_rx 4 bridge_serdes_rx 1} {
  set net [[$block findBTerm "${port}\[0\]"] getNet]
  set reached {}
  foreach iterm [$net getITerms] {
    lappend reached [[$iterm getInst] getName]
  }
  if {[lsearch -exact $reached u_lg$group] < 0} {
    utl::error FLW 903 "$port does not enter u_lg$group, which sits in the bridge column"
  }
}
