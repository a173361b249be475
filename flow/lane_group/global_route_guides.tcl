# FEEDTHROUGH GUIDES
# Repair reroutes the nets that it changes around those already in place, and
# where M5 runs short, beside a strap or over the route table's pins, the
# router moves feedthrough nets a few columns off their slots, with jogs on
# M2 or M4 inside the band. Bit 99 south was sent through the first channel
# that way, and bit 23 north into the column of bit 22 over the table's pins,
# where bit 22 then dropped to M3 in detailed routing. A crossing net whose
# guides leave the columns of its pins and slot, or take another layer than
# M5 over the band, is given M5 in the column of its slot and M4 from each pin
# to that column.
set block [ord::get_db_block]
set grid_x [[$block getGCellGrid] getGridX]
set grid_y [[$block getGCellGrid] getGridY]
set band_bottom {}
set band_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  if {$band_bottom eq "" || [$box yMin] < $band_bottom} {
    set band_bottom [$box yMin]
  }
  if {$band_top eq "" || [$box yMax] > $band_top} {
    set band_top [$box yMax]
  }
}

# Gcell index of a coordinate, and the box of a run of gcells
proc gcell {grid value} {
  expr {max(0, [lsearch -integer -sorted -bisect $grid $value])}
}

proc gcell_box {grid_x grid_y first_column last_column first_row last_row layer} {
  set x1 [lindex $grid_x [expr {$last_column + 1}]]
  set y1 [lindex $grid_y [expr {$last_row + 1}]]
  if {$x1 eq ""} {
    set x1 [expr {2 * [lindex $grid_x end] - [lindex $grid_x end-1]}]
  }
  if {$y1 eq ""} {
    set y1 [expr {2 * [lindex $grid_y end] - [lindex $grid_y end-1]}]
  }
  list [lindex $grid_x $first_column] [lindex $grid_y $first_row] $x1 $y1 $layer
}

# ROUTER GUIDES
set guide_file $::env(RESULTS_DIR)/route.guide
set names {}
set guides {}
set channel [open $guide_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$} $line -> x0 y0 x1 y1 layer]} {
    dict lappend guides $name [list $x0 $y0 $x1 $y1 $layer]
  } elseif {$line ni {( ) ""}} {
    set name $line
    lappend names $name
    dict set guides $name {}
  }
}
close $channel

# GUIDES IN THE SLOT COLUMN
set rewritten {}
dict for {name slot} [feedthrough_slots $block] {
  if {![dict exists $guides $name]} continue
  set net [$block findNet $name]
  set pins {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  set ys [lmap pin $pins {lindex $pin 1}]
  if {[tcl::mathfunc::min {*}$ys] > $band_bottom || [tcl::mathfunc::max {*}$ys] < $band_top} continue

  # Columns of the pins and slot, one gcell to either side
  set column [gcell $grid_x $slot]
  set columns [concat $column [lmap pin $pins {gcell $grid_x [lindex $pin 0]}]]
  set left [lindex $grid_x [expr {max(0, [tcl::mathfunc::min {*}$columns] - 1)}]]
  set right [lindex [gcell_box $grid_x $grid_y 0 [expr {[tcl::mathfunc::max {*}$columns] + 1}] 0 0 M5] 2]
  set astray 0
  foreach guide [dict get $guides $name] {
    lassign $guide x0 y0 x1 y1 layer
    if {$x0 < $left || $x1 > $right || ($layer ne "M5" && $y1 > $band_bottom && $y0 < $band_top)} {
      set astray 1
      break
    }
  }
  if {!$astray} continue

  set boxes {}
  set rows {}
  foreach pin $pins {
    lassign $pin x y
    set pin_column [gcell $grid_x $x]
    set row [gcell $grid_y $y]
    lappend rows $row
    foreach layer {M1 M2 M3 M4 M5} {
      lappend boxes [gcell_box $grid_x $grid_y $pin_column $pin_column $row $row $layer]
    }
    lappend boxes [gcell_box $grid_x $grid_y [expr {min($pin_column, $column)}] [expr {max($pin_column, $column)}] $row $row M4]
  }
  lappend boxes [gcell_box $grid_x $grid_y $column $column [tcl::mathfunc::min {*}$rows] [tcl::mathfunc::max {*}$rows] M5]
  dict set guides $name $boxes
  lappend rewritten $name
}
puts "bridge feedthrough: [llength $rewritten] nets given guides in the column of their slot: $rewritten"

if {[llength $rewritten] > 0} {
  set channel [open $guide_file w]
  foreach name $names {
    puts $channel "$name\n("
    foreach guide [dict get $guides $name] {
      puts $channel [join $guide]
    }
    puts $channel ")"
  }
  close $channel
  read_guides $guide_file
}

source $::env(PROJECT_DIR)/flow/scripts/grt_report.tcl
