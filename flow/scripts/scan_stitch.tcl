# Chains are stitched by location. The scan flops are cut into SCAN_CHAINS
# columns of equal count from left to right. Each chain runs down the left
# half of its column and back up the right half, so that it starts and ends
# near the spine edge, where scan_in and scan_out sit.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# New port buffers stand next to the flop that they serve, for legalization.
proc add_buffer {name from_net to_net near} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm Y] connect $to_net
  lassign [centre $near] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# FLOPS BY LOCATION
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
  lassign [centre $inst] x y
  lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]
puts "scan stitch: [llength $flops] flops in $chain_count chains of up to $per_chain"

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set column [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $column] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $column 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 1 [lrange $column $half end]]
  set order [lmap entry [concat $down $up] {lindex $entry 2}]

  # scan_in to the first flop
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$scan_in eq "NULL"} {
    error "scan_in\[$chain\] has no net"
  }
  set first_si [odb::dbNet_create $block "scan_chain${chain}_in"]
  add_buffer "scan_in_buffer$chain" $scan_in $first_si [lindex $order 0]
  [[lindex $order 0] findITerm SI] connect $first_si

  # flop to flop
  set previous [lindex $order 0]
  foreach flop [lrange $order 1 end] {
    set qn [$previous findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "scan_[$previous getName]_qn"]
    }
    [$flop findITerm SI] connect [$qn getNet]
    set previous $flop
  }

  # last flop to scan_out, whose tie cell goes
  set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set qn [$previous findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    $qn connect [odb::dbNet_create $block "scan_[$previous getName]_qn"]
  }
  add_buffer "scan_out_buffer$chain" [$qn getNet] $scan_out $previous
  puts "chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [$previous getName]"
}

# The new buffers join the supply nets.
global_connect
