# EDGE ROWS
# The partitions leave no row at their heights, and OpenROAD's placement
# checker indexes rows by height, so a layout with gaps in y stops it. A short
# row segment is kept in each strip between a die edge and the outer column
# at every height that has no row, under a hard placement blockage, so that
# no cell stands there and the channels and strips stay plain. The segments
# keep 10 sites from the die edge, since rails that reach it become supply
# pins there and leave no room for the partitions' scan ports.
set block [ord::get_db_block]
set die [$block getDieArea]
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set reference [lindex $rows 0]
set reference_y [[$reference getBBox] yMin]
set reference_orient [$reference getOrient]
set present {}
set bottom [$die yMax]
foreach row $rows {
  set y [[$row getBBox] yMin]
  dict set present $y 1
  set bottom [expr {min($bottom, $y)}]
}

set west_end [$die xMax]
set east_start [$die xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lane_group"} continue
  set box [$inst getBBox]
  set west_end [expr {min($west_end, [$box xMin])}]
  set east_start [expr {max($east_start, [$box xMax])}]
}
set gap [ord::microns_to_dbu 1.0]
set edge_gap [expr {10 * $site_width}]
set west_x [expr {[$die xMin] + $edge_gap}]
set west_sites [expr {($west_end - $gap - $west_x) / $site_width}]
set east_sites [expr {([$die xMax] - $edge_gap - $east_start - $gap) / $site_width}]
set east_x [expr {[$die xMax] - $edge_gap - $east_sites * $site_width}]
if {$west_sites < 1 || $east_sites < 1} {
  utl::error FLW 910 "No room for edge rows: $west_sites sites west, $east_sites east"
}

set added 0
set ranges {}
for {set y $bottom} {$y + $row_height <= [$die yMax]} {incr y $row_height} {
  if {[dict exists $present $y]} continue
  set flip [expr {(($y - $reference_y) / $row_height) % 2}]
  set orient [expr {$flip == ($reference_orient eq "MX") ? "R0" : "MX"}]
  odb::dbRow_create $block edge_row_west_$added $site $west_x $y $orient HORIZONTAL $west_sites $site_width
  odb::dbRow_create $block edge_row_east_$added $site $east_x $y $orient HORIZONTAL $east_sites $site_width
  incr added
  if {[llength $ranges] > 0 && [lindex $ranges end 1] == $y} {
    lset ranges end 1 [expr {$y + $row_height}]
  } else {
    lappend ranges [list $y [expr {$y + $row_height}]]
  }
}

foreach range $ranges {
  lassign $range y0 y1
  odb::dbBlockage_create $block [$die xMin] $y0 $west_end $y1
  odb::dbBlockage_create $block $east_start $y0 [$die xMax] $y1
}
puts [format "Edge rows: %d heights, %d and %d sites west and east, %d blockages" \
  $added $west_sites $east_sites [expr {2 * [llength $ranges]}]]
