set pass $::env(BUS_PASS)
set width 144

proc stop {message} {
  puts "BUS FAIL $message"
  exit 1
}

proc microns {value} {
  return [expr {$value / $::dbu_per_micron}]
}

proc count_to {count} {
  set values {}
  for {set index 0} {$index < $count} {incr index} {
    lappend values $index
  }
  return $values
}

# HOPS
# A hop is the wire from the output pins of one stage through buffers and
# inverters to every other cell, pin or port it reaches. A source is a
# register (by its RTL name), a pin of a partition instance or a port of the
# level. Where the next stage is a pin, source i must reach target i.
set hops {}
proc hop {level bus order from to sources {targets {}}} {
  global hops
  lappend hops [dict create level $level bus $bus order $order from $from to $to \
    sources $sources targets $targets]
}

proc crossbar_pins {instance direction} {
  set pins {}
  foreach bit [count_to 128] {
    lappend pins [list pin $instance "xbar_${direction}_data\[$bit\]"]
  }
  foreach bit [count_to 16] {
    lappend pins [list pin $instance "xbar_${direction}_side\[$bit\]"]
  }
  lappend pins [list pin $instance "xbar_${direction}_valid"]
  return $pins
}

proc as_ports {pins} {
  return [lmap pin $pins {list port [lindex $pin 2]}]
}

proc word_registers {word valid {offset 0}} {
  global width
  set registers [lmap bit [count_to $width] {list register "$word\[[expr {$offset + $bit}]\]"}]
  lappend registers [list register $valid]
  return $registers
}

proc bridge_pins {instance name} {
  return [lmap bit [count_to 136] {list pin $instance "$name\[$bit\]"}]
}

proc bridge_ports {name} {
  return [lmap bit [count_to 136] {list port "$name\[$bit\]"}]
}

# Crossbar buses at the top. Bit b of crossbar output o is bit o * 144 + b of
# u_crossbar.out_word.
foreach group {0 1 2 3 4 5} {
  set station "g_station\[$group\]"
  hop top in$group 1 u_lg$group $station.u_station_in [crossbar_pins u_lg$group tx]
  hop top in$group 2 $station.u_station_in u_crossbar \
    [word_registers $station.u_station_in.out_word $station.u_station_in.out_valid]
  hop top in$group ready $station.u_station_in u_lg$group \
    [list [list register $station.u_station_in.in_ready]] [list [list pin u_lg$group xbar_tx_ready]]
  hop top out$group 1 u_crossbar $station.u_station_out \
    [word_registers u_crossbar.out_word "u_crossbar.out_valid\[$group\]" [expr {$group * $width}]]
  hop top out$group 2 $station.u_station_out u_lg$group \
    [word_registers $station.u_station_out.out_word $station.u_station_out.out_valid] \
    [crossbar_pins u_lg$group rx]
  hop top out$group ready u_lg$group $station.u_station_out [list [list pin u_lg$group xbar_rx_ready]]
}
hop top in6 1 u_maintenance u_crossbar [word_registers u_maintenance.out_word u_maintenance.out_valid]
hop top out6 1 u_crossbar u_maintenance \
  [word_registers u_crossbar.out_word "u_crossbar.out_valid\[6\]" [expr {6 * $width}]]

# Bridge at the top, south towards the SerDes quad and north towards the host.
hop top south 1 bridge_host_rx u_lg4 [bridge_ports bridge_host_rx] [bridge_pins u_lg4 bridge_outer_in]
hop top south 2 u_lg4 u_lg1 [bridge_pins u_lg4 bridge_spine_out] [bridge_pins u_lg1 bridge_spine_in]
hop top south 3 u_lg1 bridge_serdes_tx [bridge_pins u_lg1 bridge_outer_out] [bridge_ports bridge_serdes_tx]
hop top north 1 bridge_serdes_rx u_lg1 [bridge_ports bridge_serdes_rx] [bridge_pins u_lg1 bridge_outer_in]
hop top north 2 u_lg1 u_lg4 [bridge_pins u_lg1 bridge_spine_out] [bridge_pins u_lg4 bridge_spine_in]
hop top north 3 u_lg4 bridge_host_tx [bridge_pins u_lg4 bridge_outer_out] [bridge_ports bridge_host_tx]

# Inside the partition, between its port registers and its pins. One layout
# serves all six instances.
set transmit [lmap bit [count_to 128] {list register "u_scheduler.xbar_tx_data\[$bit\]"}]
foreach bit [count_to 16] {
  lappend transmit [list register "u_scheduler.xbar_tx_side\[$bit\]"]
}
lappend transmit [list register u_scheduler.xbar_tx_valid]
hop partition transmit 1 u_scheduler xbar_tx $transmit [as_ports [crossbar_pins {} tx]]
hop partition receive 1 xbar_rx u_egress [as_ports [crossbar_pins {} rx]]
hop partition feedthrough 1 bridge_outer_in u_bridge_south [bridge_ports bridge_outer_in]
hop partition feedthrough 2 u_bridge_south bridge_spine_out \
  [lmap bit [count_to 136] {list register "u_bridge_south.data_out\[$bit\]"}] [bridge_ports bridge_spine_out]
hop partition feedthrough 3 bridge_spine_in u_bridge_north [bridge_ports bridge_spine_in]
hop partition feedthrough 4 u_bridge_north bridge_outer_out \
  [lmap bit [count_to 136] {list register "u_bridge_north.data_out\[$bit\]"}] [bridge_ports bridge_outer_out]

proc hop_key {hop} {
  return "[dict get $hop level] [dict get $hop bus] [dict get $hop order]"
}

# GEOMETRY
# One level's routed DEF. Every bit of a hop is traced from its source net
# through repeaters, and the routed length of every net on the way is added
# up by layer.
proc repeater_kind {master} {
  if {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    return inverter
  }
  return {}
}

proc net_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT} {
      set point {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set next [lrange [$decoder getPoint] 0 1]
      if {[llength $point] > 0} {
        set layer [[$decoder getLayer] getName]
        dict incr lengths $layer [expr {abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
      }
      set point $next
    }
  }
  return $lengths
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets reached from a net through buffers and inverters, the repeater that
# drives each of them, and the sinks they reach. A sink is "pin INST NAME",
# "port NAME" or "cell INST NAME" with its place. A branch that leads only to
# scan inputs or to scan_out is dropped, because the last register of a chain
# drives scan_out through buffers all the way to the west edge.
proc scan_sink {type pin} {
  return [expr {($type eq "cell" && $pin eq "SI") || ($type eq "port" && [string match scan_out* $pin])}]
}

proc trace {start} {
  set nets [list $start]
  set parents [list -1]
  set drivers [list {}]
  set seen [dict create [$start getName] 1]
  set sinks {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [list $index port {} [$bterm getName] [box_centre [$bterm getBBox]]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set kind [repeater_kind [$master getName]]
      if {$kind eq ""} {
        set type [expr {[$master getType] eq "BLOCK" ? "pin" : "cell"}]
        lappend sinks [list $index $type [$inst getName] $pin [box_centre [$iterm getBBox]]]
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set next [$output getNet]
        if {[dict exists $seen [$next getName]]} continue
        dict set seen [$next getName] 1
        lappend nets $next
        lappend parents $index
        lappend drivers $kind
      }
    }
  }

  set keep [lrepeat [llength $nets] 0]
  lset keep 0 1
  foreach sink $sinks {
    lassign $sink index type inst pin
    if {[scan_sink $type $pin]} continue
    while {![lindex $keep $index]} {
      lset keep $index 1
      set index [lindex $parents $index]
    }
  }
  set kept {}
  set repeaters {}
  foreach net $nets parent $parents driver $drivers flag $keep {
    if {!$flag} continue
    lappend kept $net
    if {$parent >= 0} {
      lappend repeaters [list $driver $parent]
    }
  }
  set reached {}
  foreach sink $sinks {
    if {[lindex $keep [lindex $sink 0]]} {
      lappend reached [lrange $sink 1 end]
    }
  }
  return [list $kept $repeaters $reached]
}

proc mean_point {points} {
  if {[llength $points] == 0} {
    return {}
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [format %.1f [microns [expr {$x / $count}]]] [format %.1f [microns [expr {$y / $count}]]]]
}

proc geometry {} {
  global hops
  set level $::env(BUS_LEVEL)
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(BUS_DEF)
  set block [ord::get_db_block]
  set ::dbu_per_micron [expr {double([$block getDbUnitsPerMicron])}]

  set registers [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
      regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
      dict set registers $name $inst
    }
  }

  set out [open $::env(BUS_GEOMETRY) w]
  foreach hop $hops {
    if {[dict get $hop level] ne $level} continue
    set key [hop_key $hop]
    set targets [dict get $hop targets]
    set bit_lengths {}
    set layers [dict create]
    set counts [dict create buffer 0 inverter 0 output 0 scan 0]
    set absent {}
    set unread {}
    set first_nets {}
    set source_points {}
    set sink_points {}
    set index -1
    foreach source [dict get $hop sources] {
      incr index
      lassign $source type object pin
      if {$type eq "register"} {
        if {![dict exists $registers $object]} {
          lappend absent $object
          continue
        }
        set inst [dict get $registers $object]
        set output {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            set output $iterm
          }
        }
        set start [$output getNet]
        set point [box_centre [$output getBBox]]
      } elseif {$type eq "pin"} {
        set iterm [[$block findInst $object] findITerm $pin]
        set start [$iterm getNet]
        set point [box_centre [$iterm getBBox]]
      } else {
        set bterm [$block findBTerm $object]
        if {$bterm eq "NULL"} {
          stop "$key: no port $object in [$block getName]"
        }
        set start [$bterm getNet]
        set point [box_centre [$bterm getBBox]]
      }
      if {$start eq "NULL"} {
        stop "$key: source $source has no net"
      }

      lassign [trace $start] nets repeaters sinks
      set bit_layers {}
      set length 0
      foreach net $nets {
        dict for {layer value} [net_lengths $net] {
          dict incr bit_layers $layer $value
          incr length $value
        }
      }
      if {$length == 0 && [llength $sinks] == 0} {
        lappend unread [join [lrange $source 1 end] /]
        continue
      }
      if {$length == 0} {
        stop "$key: source $source has no routed wire"
      }
      dict for {layer value} $bit_layers {
        dict incr layers $layer $value
      }
      lappend source_points $point
      lappend first_nets [$start getName]
      lappend bit_lengths [list $length [lrange $source 1 end]]
      foreach repeater $repeaters {
        lassign $repeater kind depth
        if {$type eq "register" && $kind eq "inverter" && $depth == 0} {
          set kind output
        }
        dict incr counts $kind
      }

      set reached 0
      set useful 0
      foreach sink $sinks {
        lassign $sink sink_type sink_inst sink_pin sink_point
        if {[scan_sink $sink_type $sink_pin]} {
          dict incr counts scan
          continue
        }
        lappend sink_points $sink_point
        incr useful
        if {[llength $targets] > 0} {
          lassign [lindex $targets $index] target_type target_object target_pin
          if {$target_type eq "port" && $sink_type eq "port" && $sink_pin eq $target_object} {
            set reached 1
          }
          if {$target_type eq "pin" && $sink_type eq "pin" && $sink_inst eq $target_object && $sink_pin eq $target_pin} {
            set reached 1
          }
        }
      }
      if {[llength $targets] > 0 && !$reached} {
        stop "$key: source $source does not reach [lindex $targets $index]"
      }
      if {$useful == 0} {
        stop "$key: source $source reaches nothing but scan inputs"
      }
    }

    set bits [llength $bit_lengths]
    if {$bits == 0} {
      stop "$key: no source found"
    }
    set total 0
    foreach entry $bit_lengths {
      incr total [lindex $entry 0]
    }
    set longest [lindex [lsort -integer -index 0 -decreasing $bit_lengths] 0]
    set record [dict create bits $bits mean [microns [expr {double($total) / $bits}]] \
      longest [microns [lindex $longest 0]] longest_bit [join [lindex $longest 1] /] \
      buffers [dict get $counts buffer] inverters [dict get $counts inverter] \
      output_inverters [dict get $counts output] absent $absent unread $unread \
      scan_sinks [dict get $counts scan] from [mean_point $source_points] to [mean_point $sink_points] \
      nets $first_nets]
    set shares {}
    foreach layer [lsort [dict keys $layers]] {
      set value [dict get $layers $layer]
      lappend shares $layer [format %.1f [expr {100.0 * $value / $total}]]
    }
    dict set record layers $shares
    puts $out [list dict set geometry $key $record]
    puts [format "HOP %-24s %3d bits  mean %7.2f um  longest %7.2f um  %4d buffers  %4d inverters  %3d output inverters  layers %s" \
      $key $bits [dict get $record mean] [dict get $record longest] \
      [dict get $record buffers] [dict get $record inverters] [dict get $record output_inverters] $shares]
    if {[llength $absent] > 0} {
      puts "HOP $key absent from the netlist: $absent"
    }
    if {[llength $unread] > 0} {
      puts "HOP $key read by nothing: $unread"
    }
  }
  close $out
}

# GEOMETRY PASS
if {$pass eq "geometry"} {
  geometry
  puts "BUS GEOMETRY DONE"
  exit 0
}

# TIMING PASS
# Both levels linked from their routed netlists, each lane_group instance
# with the partition's SPEF under its path, as the flat timing check does.
# Setup is taken at the slow corner and hold at the fast one, in func mode,
# over the paths through the first net of every bit of a hop that end beyond
# the stage they start from. A stage's own loops (the hold mux of an enabled
# register, its handshake) share those nets and are left out, and so are the
# scan paths, which end at a scan input or at scan_out.
if {$pass eq "timing"} {
  set corner $::env(BUS_CORNER)
  foreach name {TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF BUS_SDC BUS_GEOMETRY} {
    if {![file readable $::env($name)]} {
      stop "missing input $name ($::env($name))"
    }
  }
  source $::env(BUS_GEOMETRY)

  # LINK
  foreach lib $::env(BUS_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(PARTITION_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  if {![link_design -no_black_boxes rio_switch]} {
    stop "rio_switch has cells in no library and no netlist"
  }
  set instances [get_cells -filter "ref_name == lane_group" *]
  if {[llength $instances] != 6} {
    stop "[llength $instances] lane_group instances in rio_switch"
  }
  foreach instance $instances {
    if {[llength [get_cells -quiet [get_full_name $instance]/*]] == 0} {
      stop "[get_full_name $instance] is linked without its netlist"
    }
  }

  # PARASITICS
  if {[catch {read_spef $::env(TOP_SPEF)} message]} {
    stop "SPEF not read for rio_switch ($message)"
  }
  foreach instance $instances {
    if {[catch {read_spef -path [get_full_name $instance] $::env(PARTITION_SPEF)} message]} {
      stop "SPEF not read for [get_full_name $instance] ($message)"
    }
  }
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop "parasitic annotation report not understood"
  }
  set share [expr {100.0 * ($unannotated + $partial) / [llength [get_nets -hierarchical *]]}]
  puts [format "annotation %d unannotated and %d partly annotated drivers (%.2f%%)" $unannotated $partial $share]
  if {$share > 1.0} {
    stop [format "parasitics missing on %.2f%% of the nets" $share]
  }

  # CONSTRAINTS
  # The parasitics come first, so that the port budgets count from the mean
  # clock arrival with wires. The SRAMs get the partition's 10% derates,
  # which the top's SDC never saw.
  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  read_sdc $::env(BUS_SDC)
  set_propagated_clock [all_clocks]
  set srams [get_lib_cells -quiet */fakeram*]
  if {[llength $srams] > 0} {
    set_timing_derate -early 0.90 -cell_delay $srams
    set_timing_derate -late 1.10 -cell_delay $srams
    set_timing_derate -early 1.10 -cell_check $srams
    set_timing_derate -late 1.10 -cell_check $srams
  }

  # SLACK OF EACH HOP
  set check [expr {$corner eq "slow" ? "setup" : "hold"}]
  set delay [expr {$corner eq "slow" ? "max" : "min"}]
  set out [open $::env(BUS_SLACK) w]
  foreach hop $hops {
    if {[dict get $hop level] ne "top"} continue
    set key [hop_key $hop]
    set names [dict get $geometry $key nets]
    set nets [get_nets -quiet $names]
    if {[llength $nets] != [llength $names]} {
      stop "$key: [llength $nets] of [llength $names] nets found in the linked design"
    }
    set from [dict get $hop from]
    set own [expr {[string match u_lg* $from] ? "$from/" : [string match bridge_* $from] ? "" : "$from."}]
    set worst {}
    foreach end [find_timing_paths -through $nets -path_delay $delay -group_path_count 2000 -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $end endpoint]]
      if {[string match */SI $endpoint] || [string match scan_out* $endpoint]} continue
      if {$own ne "" && [string first $own $endpoint] == 0} continue
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $end startpoint]] $endpoint]
      }
    }
    if {$worst eq ""} {
      stop "$key: no $check path"
    }
    puts $out [list dict set slack $key $check $worst]
    puts [format "SLACK %-18s %s %8.1f ps  %s -> %s" $key $check {*}$worst]
  }
  close $out
  puts "BUS TIMING DONE"
  exit 0
}

# TABLE PASS
# One row a hop, then one row a bus: the wire of a bit summed over its data
# hops, the layers weighted by length and the repeaters of those hops, and
# the worst slack of all its hops with the ready.
if {$pass eq "table"} {
  foreach name {BUS_GEOMETRY BUS_PARTITION_GEOMETRY BUS_SETUP BUS_HOLD} {
    if {![file readable $::env($name)]} {
      stop "missing input $name ($::env($name))"
    }
    source $::env($name)
  }
  set out [open $::env(BUS_TABLE) w]
  set rows {}
  set columns "%-9s %-11s %-5s %-26s %-26s %4s %8s %8s %-40s %5s %5s %5s %9s %9s  %s"
  lappend rows [format $columns level bus hop from to bits mean_um long_um longest_bit \
    buf inv q_inv setup_ps hold_ps layers_percent]
  set buses {}
  foreach hop $hops {
    set key [hop_key $hop]
    if {![dict exists $geometry $key]} {
      stop "$key: no geometry"
    }
    set record [dict get $geometry $key]
    set setup -
    set hold -
    if {[dict get $hop level] eq "top"} {
      if {![dict exists $slack $key setup] || ![dict exists $slack $key hold]} {
        stop "$key: no slack"
      }
      set setup [format %.1f [lindex [dict get $slack $key setup] 0]]
      set hold [format %.1f [lindex [dict get $slack $key hold] 0]]
    }
    lappend rows [format $columns \
      [dict get $hop level] [dict get $hop bus] [dict get $hop order] [dict get $hop from] [dict get $hop to] \
      [dict get $record bits] [format %.1f [dict get $record mean]] [format %.1f [dict get $record longest]] \
      [dict get $record longest_bit] \
      [dict get $record buffers] [dict get $record inverters] [dict get $record output_inverters] \
      $setup $hold [dict get $record layers]]
    if {[dict get $hop level] ne "top"} continue

    set bus [dict get $hop bus]
    if {![dict exists $buses $bus]} {
      dict set buses $bus [dict create length 0 longest 0 repeaters 0 layers {} setup {} hold {} stages {}]
    }
    foreach check {setup hold} {
      set value [lindex [dict get $slack $key $check] 0]
      set worst [dict get $buses $bus $check]
      if {$worst eq "" || $value < $worst} {
        dict set buses $bus $check $value
      }
    }
    if {[dict get $hop order] eq "ready"} continue
    dict set buses $bus repeaters [expr {[dict get $buses $bus repeaters] + [dict get $record buffers] + [dict get $record inverters]}]
    dict set buses $bus length [expr {[dict get $buses $bus length] + [dict get $record mean]}]
    dict set buses $bus longest [expr {max([dict get $buses $bus longest], [dict get $record longest])}]
    set weight [expr {[dict get $record mean] * [dict get $record bits]}]
    foreach {layer share} [dict get $record layers] {
      set layers [dict get $buses $bus layers]
      set before [expr {[dict exists $layers $layer] ? [dict get $layers $layer] : 0}]
      dict set layers $layer [expr {$before + $weight * $share}]
      dict set buses $bus layers $layers
    }
    set stages [dict get $buses $bus stages]
    if {[llength $stages] == 0} {
      lappend stages [dict get $hop from]
    }
    lappend stages [dict get $hop to]
    dict set buses $bus stages $stages
  }
  foreach row $rows {
    puts $out $row
  }

  puts $out ""
  puts $out [format "%-6s %-72s %9s %8s %5s %10s %10s  %s" bus stages wire_um long_um reps setup_ps hold_ps layers_percent]
  dict for {bus figures} $buses {
    set layers [dict get $figures layers]
    set total 0
    dict for {layer value} $layers {
      set total [expr {$total + $value}]
    }
    set shares {}
    foreach layer [lsort [dict keys $layers]] {
      lappend shares $layer [format %.1f [expr {100.0 * [dict get $layers $layer] / $total}]]
    }
    puts $out [format "%-6s %-72s %9.1f %8.1f %5d %10.1f %10.1f  %s" $bus [join [dict get $figures stages] " > "] \
      [dict get $figures length] [dict get $figures longest] [dict get $figures repeaters] \
      [dict get $figures setup] [dict get $figures hold] $shares]
  }

  puts $out ""
  puts $out "worst paths"
  foreach hop $hops {
    set key [hop_key $hop]
    if {[dict get $hop level] ne "top"} continue
    foreach check {setup hold} {
      puts $out [format "%-16s %-5s %8.1f  %s -> %s" $key $check {*}[dict get $slack $key $check]]
    }
  }
  foreach hop $hops {
    set key [hop_key $hop]
    foreach list {absent unread} {
      if {[llength [dict get $geometry $key $list]] > 0} {
        puts $out "$key $list: [dict get $geometry $key $list]"
      }
    }
  }
  close $out
  puts "BUS TABLE DONE"
  exit 0
}

stop "unknown pass $pass"
