# DONT-USE LIST
source $::env(PROJECT_DIR)/flow/scripts/dont_use.tcl

# DIE FROM THE PARTITION OUTLINE
# Two rows of three partitions across the spine, so the die follows the
# partition's outline.
set partition [[ord::get_db] findMaster lane_group]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]

set site_width 0.054
set row_height 0.27
set channel $::env(TOP_CHANNEL)
set spine $::env(TOP_SPINE)
set edge $::env(TOP_EDGE)

set die_width [expr {3 * $partition_width + 2 * $channel + 2 * $edge}]
set die_height [expr {2 * $partition_height + $spine + 2 * $edge}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts "Die $die_width x $die_height um from partitions of $partition_width x $partition_height um"
