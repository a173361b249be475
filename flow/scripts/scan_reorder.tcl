# Chains are stitched again once the tree is built. Neighbours on a chain
# stitched by location often sit on different leaves, and every such link
# needs hold buffers. Each chain now takes whole leaves, and visits them from
# the latest clock arrival to the earliest, after the part nearest its
# scan_in, so that a link between two leaves launches on the later clock and
# a link inside a leaf shares its clock. Chains still start at the scan_in
# buffer and end at the scan_out buffer of the first stitch, which move next
# to their new flops.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# FLOPS BY LEAF
set leaves [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set arrival [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_max_rise]
  dict lappend leaves [$clock_net getName] [list $inst $arrival {*}[centre $inst]]
  incr flop_count
}

set leaf_list {}
dict for {name flops} $leaves {
  set sum_x 0.0
  set sum_arrival 0.0
  foreach flop $flops {
    set sum_x [expr {$sum_x + [lindex $flop 2]}]
    set sum_arrival [expr {$sum_arrival + [lindex $flop 1]}]
  }
  set count [llength $flops]
  lappend leaf_list [list $name [expr {$sum_x / $count}] [expr {$sum_arrival / $count}]]
}
set leaf_list [lsort -real -index 1 $leaf_list]
set per_chain [expr {int(ceil($flop_count / double($chain_count)))}]
puts "scan reorder: $flop_count flops on [llength $leaf_list] leaves, $chain_count chains of up to $per_chain"

# CHAINS BY COLUMN OF LEAVES
# Leaves are taken from left to right. A leaf that crosses the end of a chain
# is split by x.
set parts [dict create]
set chain 0
set filled 0
foreach leaf $leaf_list {
  lassign $leaf name x arrival
  foreach flop [lsort -integer -index 2 [dict get $leaves $name]] {
    if {$filled == $per_chain && $chain < $chain_count - 1} {
      incr chain
      set filled 0
    }
    dict lappend parts [list $chain $name] $flop
    dict set part_arrival [list $chain $name] $arrival
    incr filled
  }
}

# ORDER INSIDE A CHAIN
# Parts of leaves by decreasing arrival; inside a part, nearest neighbour.
proc leaf_path {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 2] - $x) + abs([lindex $flop 3] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order [lindex $flop 0]
    set x [lindex $flop 2]
    set y [lindex $flop 3]
  }
  return $order
}

# Buffers that repair put on a chain link drive nothing once the link is
# rewired, and go.
proc remove_idle_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
      [$inst findITerm A] disconnect
      if {$net ne "NULL"} {
        $output disconnect
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr removed
      set found 1
    }
  }
  return $removed
}

proc qn_net {flop} {
  set qn [$flop findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    $qn connect [odb::dbNet_create [ord::get_db_block] "scan_[$flop getName]_qn"]
  }
  return [$qn getNet]
}

# REWIRING
foreach leaf [dict values $leaves] {
  foreach flop $leaf {
    [[lindex $flop 0] findITerm SI] disconnect
  }
}

set links_across 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chain_parts {}
  dict for {key flops} $parts {
    if {[lindex $key 0] == $chain} {
      lappend chain_parts [list [dict get $part_arrival $key] $flops]
    }
  }
  set chain_parts [lsort -real -decreasing -index 0 $chain_parts]
  set in_buffer [$block findInst "scan_in_buffer$chain"]
  set out_buffer [$block findInst "scan_out_buffer$chain"]
  if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
    error "chain $chain has no scan port buffers"
  }
  lassign [centre $in_buffer] x y

  # The chain enters at the part nearest its scan_in buffer, which the first
  # stitch left near the pin. Entered at the latest leaf, a chain of
  # lane_group_route_12 began 150 um from scan_in, and that path missed
  # setup by 29 ps in functional mode.
  set nearest 0
  set best_distance -1
  set index 0
  foreach part $chain_parts {
    foreach flop [lindex $part 1] {
      set distance [expr {abs([lindex $flop 2] - $x) + abs([lindex $flop 3] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set nearest $index
      }
    }
    incr index
  }
  set chain_parts [linsert [lreplace $chain_parts $nearest $nearest] 0 [lindex $chain_parts $nearest]]
  set order {}
  foreach part $chain_parts {
    set path [leaf_path [lindex $part 1] $x $y]
    lassign [centre [lindex $path end]] x y
    lappend order {*}$path
  }
  incr links_across [expr {[llength $chain_parts] - 1}]

  set first [lindex $order 0]
  [$first findITerm SI] connect [[$in_buffer findITerm Y] getNet]
  $in_buffer setLocation {*}[centre $first]
  set previous $first
  foreach flop [lrange $order 1 end] {
    [$flop findITerm SI] connect [qn_net $previous]
    set previous $flop
  }
  set out_input [$out_buffer findITerm A]
  $out_input disconnect
  $out_input connect [qn_net $previous]
  $out_buffer setLocation {*}[centre $previous]
  puts "chain $chain: [llength $order] flops on [llength $chain_parts] leaves, [$first getName] to [$previous getName]"
}
puts "scan reorder: $links_across links between leaves, [remove_idle_buffers] idle buffers removed"
global_connect
