# GLOBAL ROUTE
# The layer settings are the flow's own.
read_db $::env(DB_IN)
set out $::env(REPORT_DIR)

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -verbose \
  -congestion_report_file $out/congestion.rpt -guide_file $out/route.guide

# SPINE CUTS
# Nets that cross the spine at each cut between partition columns and at the
# die's centre line, by layer.
set block [ord::get_db_block]
set south_top 0
set north_bottom [[$block getDieArea] yMax]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lane_group"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set south_top [expr {max($south_top, [$box yMax])}]
    lappend columns [list [$box xMin] [$box xMax]]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set columns [lsort -integer -index 0 $columns]
set die [$block getDieArea]
set cuts [list [expr {([$die xMin] + [$die xMax]) / 2}]]
foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
  lappend cuts [expr {([lindex $west 1] + [lindex $east 0]) / 2}]
}
set cuts [lsort -integer $cuts]

set crossing [dict create]
set handle [open $out/route.guide]
set net {}
while {[gets $handle line] >= 0} {
  set words [split [string trim $line]]
  if {[llength $words] == 1 && $words ni {( )}} {
    set net [lindex $words 0]
  } elseif {[llength $words] == 5} {
    lassign $words x1 y1 x2 y2 layer
    if {$y2 < $south_top || $y1 > $north_bottom} {
      continue
    }
    foreach cut $cuts {
      if {$x1 < $cut && $x2 > $cut} {
        dict set crossing "$cut $layer $net" 1
      }
    }
  }
}
close $handle

set counts [dict create]
foreach key [dict keys $crossing] {
  lassign $key cut layer
  dict incr counts "$cut $layer"
}
set report [open $out/spine_cuts.rpt w]
foreach cut $cuts {
  set total 0
  set line [format "cut at x = %.1f um:" [ord::dbu_to_microns $cut]]
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set count 0
    if {[dict exists $counts "$cut $layer"]} {
      set count [dict get $counts "$cut $layer"]
    }
    append line [format "  %s %4d" $layer $count]
    incr total $count
  }
  append line "  total $total"
  puts $report $line
  puts $line
}
close $report
