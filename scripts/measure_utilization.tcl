foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set stage [file rootname [file tail $::env(DEF_FILE)]]

proc microns {value} {
  ord::dbu_to_microns $value
}

# AREAS
# Fillers and decaps (CORE SPACER) are left out of the cell area, so that the
# figure reads the same before and after fill. Blocks are the SRAM macros in
# a partition and the partitions at the top, and only their part inside the
# core is taken off the core.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set block_area 0.0
set cells 0
set blocks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set box [$inst getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
      set block_area [expr {$block_area + [microns $width] * [microns $height]}]
    }
    incr blocks
  } elseif {$type ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cells
  }
}

set free_area [expr {$core_area - $block_area}]
if {$cells == 0 || $free_area <= 0} {
  puts [format "FAIL: nothing to measure, %s at %s has %d cells and %.1f um2 of core outside its blocks" \
    [$block getName] $stage $cells $free_area]
  exit 1
}
set utilization [expr {$cell_area / $free_area}]
puts [format "FIGURE utilization_%s_%s %.4f (cells %.1f um2 in %d instances, core %.1f um2, blocks %.1f um2 in %d)" \
  [$block getName] $stage $utilization $cell_area $cells $core_area $block_area $blocks]

# BAR
# UTILIZATION_MAX is given only where a bar applies; without it the figure
# is printed and nothing is judged.
if {[info exists ::env(UTILIZATION_MAX)] && $::env(UTILIZATION_MAX) ne ""} {
  if {$utilization > $::env(UTILIZATION_MAX)} {
    puts [format "FAIL: utilization of %s at %s %.4f is over the bar of %s" \
      [$block getName] $stage $utilization $::env(UTILIZATION_MAX)]
    exit 1
  }
  puts [format "PASS: utilization of %s at %s %.4f is within the bar of %s" \
    [$block getName] $stage $utilization $::env(UTILIZATION_MAX)]
}
