# Placement legality of a level whose rows leave gaps in y. OpenROAD's
# check_placement stops with a vector range error on such rows (the top has
# rows only in its spine and edge strips), so a one-site row at the die's
# west edge is added at every missing row position of a copy read from DEF.
# No cell can stand on those rows, since none is placed there.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set rows [$block getRows]
if {[llength $rows] == 0} {
  puts "FAIL: no rows in $::env(DEF_FILE)"
  exit 1
}

set site [[lindex $rows 0] getSite]
set height [$site getHeight]
set bottom [[[lindex $rows 0] getBBox] yMin]
set present {}
foreach row $rows {
  set y [[$row getBBox] yMin]
  set bottom [expr {min($bottom, $y)}]
  dict set present $y [$row getOrient]
}
set die [$block getDieArea]
set added 0
for {set y $bottom} {$y + $height <= [$die yMax]} {incr y $height} {
  if {[dict exists $present $y]} {
    continue
  }
  set orient [expr {(($y - $bottom) / $height) % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block gap_row_$added $site [$die xMin] $y $orient HORIZONTAL 1 [$site getWidth]
  incr added
}
puts "rows [llength $rows], gap rows added $added"

if {[catch {check_placement -verbose} message]} {
  puts "FAIL: placement is not legal: $message"
  exit 1
}
puts "PASS: placement legal, [llength [$block getInsts]] instances"
