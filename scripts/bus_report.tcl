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

# BUSES
# Each bus from register to register, its stations in order and the hops
# of its data wire. The partition's own ends count too, and one partition
# layout serves every instance.
set buses {}
proc bus {name stations parts} {
  global buses
  dict set buses $name [dict create stations $stations parts $parts]
}

foreach group {0 1 2 3 4 5} {
  set station "g_station\[$group\]"
  bus in$group [list u_lg$group/u_scheduler $station.u_station_in u_crossbar] \
    [list {partition transmit 1} "top in$group 1" "top in$group 2"]
  bus out$group [list u_crossbar $station.u_station_out u_lg$group/u_egress] \
    [list "top out$group 1" "top out$group 2" {partition receive 1}]
}
bus in6 {u_maintenance u_crossbar} {{top in6 1}}
bus out6 {u_crossbar u_maintenance} {{top out6 1}}
bus south {bridge_host_rx u_lg4/u_bridge_south u_lg1/u_bridge_north bridge_serdes_tx} \
  {{top south 1} {partition feedthrough 1} {partition feedthrough 2} {top south 2}
    {partition feedthrough 3} {partition feedthrough 4} {top south 3}}
bus north {bridge_serdes_rx u_lg1/u_bridge_south u_lg4/u_bridge_north bridge_host_tx} \
  {{top north 1} {partition feedthrough 1} {partition feedthrough 2} {top north 2}
    {partition feedthrough 3} {partition feedthrough 4} {top north 3}}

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
        lappend drivers [list $kind [$master getName]]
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
      lappend repeaters [list {*}$driver $parent]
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
    set cells {}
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
        lassign $repeater kind master depth
        if {$type eq "register" && $kind eq "inverter" && $depth == 0} {
          set kind output
        } else {
          dict incr cells $master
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
    set lengths {}
    foreach layer [lsort [dict keys $layers]] {
      set value [dict get $layers $layer]
      lappend shares $layer [format %.1f [expr {100.0 * $value / $total}]]
      lappend lengths $layer [format %.1f [microns $value]]
    }
    dict set record layers $shares
    dict set record layer_um $lengths
    dict set record total [microns $total]
    dict set record cells $cells
    puts $out [list dict set geometry $key $record]
    puts [format "HOP %-24s %3d bits  mean %7.2f um  longest %7.2f um  %4d buffers  %4d inverters  %3d output inverters  layers %s um" \
      $key $bits [dict get $record mean] [dict get $record longest] \
      [dict get $record buffers] [dict get $record inverters] [dict get $record output_inverters] $lengths]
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
# Setup and hold are taken at the session's corner, in func mode, over the
# paths through the first net of every bit of a hop that end beyond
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
    foreach {check delay} {setup max hold min} {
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
      puts $out [list dict set slack $key $corner $check $worst]
      puts [format "SLACK %-18s %-5s %s %8.1f ps  %s -> %s" $key $corner $check {*}$worst]
    }
  }
  close $out
  puts "BUS TIMING DONE"
  exit 0
}

# TABLE PASS
# One row a hop and one a bus. A bus gets the wire, layers and repeaters of
# its data hops, and the worst slack of its hops at the top with the ready,
# whose paths take in the partition's ends as well.
if {$pass eq "table"} {
  foreach name {BUS_GEOMETRY BUS_PARTITION_GEOMETRY} {
    if {![file readable $::env($name)]} {
      stop "missing input $name ($::env($name))"
    }
    source $::env($name)
  }
  foreach file $::env(BUS_SLACKS) {
    if {![file readable $file]} {
      stop "missing slack file $file"
    }
    source $file
  }
  set corners {slow fast}
  set checks {setup hold}
  foreach hop $hops {
    set key [hop_key $hop]
    if {![dict exists $geometry $key]} {
      stop "$key: no geometry"
    }
    if {[dict get $hop level] ne "top"} continue
    foreach corner $corners {
      foreach check $checks {
        if {![dict exists $slack $key $corner $check]} {
          stop "$key: no $check slack at the $corner corner"
        }
      }
    }
  }

  proc slack_field {key corner check} {
    global slack
    return [format %.1f [lindex [dict get $slack $key $corner $check] 0]]
  }

  proc merge {totals values} {
    foreach {name value} $values {
      dict set totals $name [expr {([dict exists $totals $name] ? [dict get $totals $name] : 0) + $value}]
    }
    return $totals
  }

  proc join_pairs {pairs {format %s}} {
    set words {}
    foreach name [lsort -dictionary [dict keys $pairs]] {
      lappend words "$name [format $format [dict get $pairs $name]]"
    }
    return [join $words ", "]
  }

  # Cells by size, both threshold voltages together
  proc by_size {cells} {
    set sizes {}
    dict for {master count} $cells {
      regsub {_ASAP7_.*$} $master {} size
      dict incr sizes $size $count
    }
    return $sizes
  }

  set out [open $::env(BUS_TABLE) w]
  set columns "%-9s %-11s %-5s %-26s %-26s %4s %8s %8s %-40s %5s %5s %5s %9s %9s %9s %9s  %s"
  puts $out [format $columns level bus hop from to bits mean_um long_um longest_bit \
    buf inv q_inv setup_ss setup_ff hold_ss hold_ff layers_um]
  foreach hop $hops {
    set key [hop_key $hop]
    set record [dict get $geometry $key]
    set figures {- - - -}
    if {[dict get $hop level] eq "top"} {
      set figures [list [slack_field $key slow setup] [slack_field $key fast setup] \
        [slack_field $key slow hold] [slack_field $key fast hold]]
    }
    puts $out [format $columns \
      [dict get $hop level] [dict get $hop bus] [dict get $hop order] [dict get $hop from] [dict get $hop to] \
      [dict get $record bits] [format %.1f [dict get $record mean]] [format %.1f [dict get $record longest]] \
      [dict get $record longest_bit] \
      [dict get $record buffers] [dict get $record inverters] [dict get $record output_inverters] \
      {*}$figures [dict get $record layer_um]]
  }

  # Bus rows, then each bus's layers and repeater cells
  set rows {}
  set layer_rows {}
  set cell_rows {}
  dict for {bus plan} $buses {
    set parts [dict get $plan parts]
    set bits {}
    set per_bit 0.0
    set total 0.0
    set repeaters 0
    set layers {}
    set cells {}
    foreach part $parts {
      if {![dict exists $geometry $part]} {
        stop "$bus: no geometry of $part"
      }
      set record [dict get $geometry $part]
      if {$bits eq "" && [lindex $part 0] eq "top"} {
        set bits [dict get $record bits]
      }
      set per_bit [expr {$per_bit + [dict get $record mean]}]
      set total [expr {$total + [dict get $record total]}]
      incr repeaters [expr {[dict get $record buffers] + [dict get $record inverters]}]
      set layers [merge $layers [dict get $record layer_um]]
      set cells [merge $cells [dict get $record cells]]
    }

    set worst {}
    foreach hop $hops {
      if {[dict get $hop level] ne "top" || [dict get $hop bus] ne $bus} continue
      set key [hop_key $hop]
      foreach corner $corners {
        foreach check $checks {
          set value [lindex [dict get $slack $key $corner $check] 0]
          if {![dict exists $worst $corner $check] || $value < [dict get $worst $corner $check]} {
            dict set worst $corner $check $value
          }
        }
      }
    }
    if {[dict size $worst] == 0} {
      stop "$bus: no hop at the top"
    }
    lappend rows [format "%-6s %4d %9.1f %10.1f %5d %9.1f %9.1f %9.1f %9.1f  %s" $bus $bits $per_bit $total $repeaters \
      [dict get $worst slow setup] [dict get $worst fast setup] [dict get $worst slow hold] [dict get $worst fast hold] \
      [join [dict get $plan stations] " > "]]
    lappend layer_rows [format "%-6s %s" $bus [join_pairs $layers %.1f]]
    lappend cell_rows [format "%-6s %s" $bus [join_pairs [by_size $cells]]]
  }

  puts $out ""
  puts $out [format "%-6s %4s %9s %10s %5s %9s %9s %9s %9s  %s" bus bits bit_um total_um reps \
    setup_ss setup_ff hold_ss hold_ff stations]
  foreach row $rows {
    puts $out $row
  }
  puts $out ""
  puts $out "routed length of each bus by layer, um over all bits"
  foreach row $layer_rows {
    puts $out $row
  }
  puts $out ""
  puts $out "repeater cells of each bus, by size"
  foreach row $cell_rows {
    puts $out $row
  }

  puts $out ""
  puts $out "worst paths"
  foreach hop $hops {
    set key [hop_key $hop]
    if {[dict get $hop level] ne "top"} continue
    foreach corner $corners {
      foreach check $checks {
        puts $out [format "%-16s %-4s %-5s %8.1f  %s -> %s" $key $corner $check {*}[dict get $slack $key $corner $check]]
      }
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
