set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(TOP_LEVEL)
set partition $::env(PARTITION_LEVEL)
set failures {}

proc fail {reason} {
  global failures
  lappend failures $reason
  puts "FAIL $reason"
}

proc finish {} {
  global failures
  if {[llength $failures] == 0} {
    puts "PORT SKEW PASS"
    exit 0
  }
  puts "PORT SKEW FAIL"
  exit 1
}

# INPUTS
if {$mode ni {func shift} || $corner ni {slow fast}} {
  fail "unknown mode $mode or corner $corner"
}
set names {TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF FLAT_SDC}
if {[info exists ::env(PORT_SKEW_OVERLAY)] && $::env(PORT_SKEW_OVERLAY) ne ""} {
  lappend names PORT_SKEW_OVERLAY
}
foreach name $names {
  if {![info exists ::env($name)]} {
    fail "missing input $name"
    continue
  }
  puts "input $name $::env($name)"
  if {![file readable $::env($name)]} {
    fail "missing input $name ($::env($name))"
  }
}
if {[llength $failures] > 0} {
  finish
}

if {[catch {

  # LINK
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(PARTITION_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  if {![link_design -no_black_boxes $top]} {
    error "$top has cells in no library and no netlist"
  }

  set instances [get_cells -filter "ref_name == $partition" *]
  if {[llength $instances] == 0} {
    error "no $partition instance in $top"
  }
  foreach instance $instances {
    if {[llength [get_cells -quiet [get_full_name $instance]/*]] == 0} {
      error "[get_full_name $instance] is linked without its netlist"
    }
  }
  puts "linked $top with [llength $instances] $partition instances"

  # PARASITICS
  if {[catch {read_spef $::env(TOP_SPEF)} message]} {
    fail "SPEF not read for $top: $::env(TOP_SPEF) ($message)"
    finish
  }
  foreach instance $instances {
    set path [get_full_name $instance]
    if {[catch {read_spef -path $path $::env(PARTITION_SPEF)} message]} {
      fail "SPEF not read for $path: $::env(PARTITION_SPEF) ($message)"
      finish
    }
  }

  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "parasitic annotation report not understood: $annotation"
  }
  set nets [llength [get_nets -hierarchical *]]
  set share [expr {100.0 * ($unannotated + $partial) / $nets}]
  puts [format "annotation %d unannotated and %d partly annotated drivers of %d nets (%.2f%%)" \
    $unannotated $partial $nets $share]
  if {$share > 1.0} {
    fail [format "parasitics missing on %.2f%% of the nets" $share]
    finish
  }

  # CONSTRAINTS
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
  if {"PORT_SKEW_OVERLAY" in $names} {
    read_sdc $::env(PORT_SKEW_OVERLAY)
  }

  # BAR
  # The rule that sign-off holds port registers to within one level, the
  # larger of 5% of the period and 30 ps on this kit.
  set period [get_property [get_clocks clk] period]
  if {![string is double -strict $period] || $period <= 0} {
    error "no period for clk in mode $mode"
  }
  set bar [expr {max(0.05 * $period, 30.0)}]
  puts [format "bar %.1f ps, 5%% of %.2f ps or 30 ps" $bar $period]

  # REGISTERS AND LEVELS
  # A register counts when the rising edge of clk clocks it. Its level is the
  # partition instance that holds it, or the top.
  set clock_pins [all_registers -rise_clock clk -edge_triggered -clock_pins]
  if {[llength $clock_pins] == 0} {
    error "no register is clocked by clk"
  }
  set register_clock {}
  set pin_object {}
  foreach pin $clock_pins {
    set name [get_full_name $pin]
    dict set register_clock [get_full_name [get_cells -of_objects $pin]] $name
    dict set pin_object $name $pin
  }
  set instance_names [lmap instance $instances { get_full_name $instance }]

  proc level_of {name} {
    global instance_names
    set head [lindex [split $name /] 0]
    if {$head in $instance_names} {
      return $head
    }
    return top
  }

  # Interfaces by pin name, first match wins. Lane, scan and outer bridge
  # pins are traced too. They run to the core's own ports, so they are
  # expected to find no register of the other level.
  set interfaces {
    crossbar      xbar_*
    bridge_spine  bridge_spine_*
    bridge_outer  bridge_outer_*
    configuration cfg_*
    reset         rst_n
    lane          lane_*
    scan          scan_*
  }

  # CROSSING PAIRS
  # Every pin of every partition instance but clk is traced back to its
  # launching registers and forward to its capturing ones. A pair counts when
  # its two registers sit on different levels, and a pair seen from both of
  # its partition pins (the bridge spine hop) counts once.
  set pairs {}
  set other_ends {}
  foreach instance $instances {
    foreach pin [get_pins [get_full_name $instance]/*] {
      set pin_name [lindex [split [get_full_name $pin] /] end]
      if {$pin_name eq "clk"} continue
      set interface ""
      foreach {candidate pattern} $interfaces {
        if {[string match $pattern $pin_name]} {
          set interface $candidate
          break
        }
      }
      if {$interface eq ""} {
        error "pin [get_full_name $pin] belongs to no interface"
      }

      set launches {}
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        set cell [get_full_name [get_cells -quiet -of_objects $start]]
        if {[dict exists $register_clock $cell]} {
          lappend launches [dict get $register_clock $cell]
        }
      }
      set captures {}
      foreach end [get_fanout -from $pin -endpoints_only -flat] {
        set cell [get_full_name [get_cells -quiet -of_objects $end]]
        if {[dict exists $register_clock $cell]} {
          lappend captures [dict get $register_clock $cell]
        } elseif {$cell ne ""} {
          dict incr other_ends "[level_of $cell] [get_property [get_cells -of_objects $end] ref_name]"
        }
      }
      foreach launch [lsort -unique $launches] {
        foreach capture [lsort -unique $captures] {
          set from [level_of $launch]
          set to [level_of $capture]
          if {$from ne $to} {
            dict set pairs [list $launch $capture] [list $interface $from $to]
          }
        }
      }
    }
  }
  puts "pairs [dict size $pairs] across the partition pins"
  dict for {key count} $other_ends {
    lassign $key level cell
    puts "not a rising-edge register: $count capturing pins on $cell in $level"
  }

  if {[dict size $pairs] == 0} {
    fail "no port register found"
    finish
  }

  # Count the pairs by interface and direction. Every instance must show
  # crossbar pairs both ways, and the bridge spine must show some.
  set counts {}
  dict for {key value} $pairs {
    lassign $value interface from to
    dict incr counts "$interface $from $to"
  }
  foreach key [lsort [dict keys $counts]] {
    puts "PAIRS $key [dict get $counts $key]"
  }
  foreach name $instance_names {
    if {![dict exists $counts "crossbar $name top"] || ![dict exists $counts "crossbar top $name"]} {
      fail "no crossbar port register found in $name"
    }
  }
  if {[llength [lsearch -all [dict keys $counts] "bridge_spine *"]] == 0} {
    fail "no bridge spine port register found"
  }

  # CLOCK ARRIVALS
  # The rising-edge latency at each clock pin, midway between early and late,
  # as the port budgets take it.
  set arrival {}
  set partners {}
  set interface_of {}
  dict for {key value} $pairs {
    lassign $key launch capture
    dict lappend partners $launch $capture
    dict lappend partners $capture $launch
    dict lappend interface_of $launch [lindex $value 0]
    dict lappend interface_of $capture [lindex $value 0]
  }
  foreach register [dict keys $partners] {
    set pin [dict get $pin_object $register]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "no clock arrival at $register"
    }
    dict set arrival $register [expr {($early + $late) / 2.0}]
  }

  # SKEW AND SPREAD
  # A pair's skew is its capture arrival less its launch arrival. A register's
  # offset is its arrival less the mean arrival of its partners.
  set worst_pair {}
  dict for {key value} $pairs {
    lassign $key launch capture
    set skew [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}]
    if {$worst_pair eq "" || abs($skew) > abs([lindex $worst_pair 0])} {
      set worst_pair [list $skew $launch $capture [lindex $value 0]]
    }
  }

  set table [open $::env(PORT_SKEW_TABLE) w]
  puts $table [format "%-9s %-14s %9s %8s %12s %9s  %s" level interface arrival_ps partners partner_ps offset_ps register]
  set worst_register {}
  set outside {}
  foreach register [lsort [dict keys $partners]] {
    set others [lsort -unique [dict get $partners $register]]
    set sum 0.0
    foreach other $others {
      set sum [expr {$sum + [dict get $arrival $other]}]
    }
    set mean [expr {$sum / [llength $others]}]
    set offset [expr {[dict get $arrival $register] - $mean}]
    if {$worst_register eq "" || abs($offset) > abs([lindex $worst_register 0])} {
      set worst_register [list $offset $register [dict get $arrival $register] [llength $others] $mean]
    }
    if {abs($offset) > $bar} {
      set facing [lsort -unique [lmap other $others { level_of $other }]]
      lappend outside [list $offset $register [join $facing ,]]
    }
    puts $table [format "%-9s %-14s %9.1f %8d %12.1f %9.1f  %s" [level_of $register] \
      [join [lsort -unique [dict get $interface_of $register]] ,] [dict get $arrival $register] \
      [llength $others] $mean $offset $register]
  }
  close $table

  # Arrivals of each level's port registers, and of all of them together.
  set by_level {}
  dict for {register time} $arrival {
    dict lappend by_level [level_of $register] $time
  }
  set all_times [dict values $arrival]
  set all_mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
  foreach level [lsort [dict keys $by_level]] {
    set times [dict get $by_level $level]
    puts [format "LEVEL %s %s %s | %d registers | mean %.1f ps | min %.1f ps | max %.1f ps | against all %+.1f ps" \
      $level $mode $corner [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $all_mean}]]
  }
  puts [format "SPREAD %s %s | %d registers | mean %.1f ps | from %+.1f ps to %+.1f ps about the mean" \
    $mode $corner [llength $all_times] $all_mean \
    [expr {[tcl::mathfunc::min {*}$all_times] - $all_mean}] [expr {[tcl::mathfunc::max {*}$all_times] - $all_mean}]]

  lassign $worst_pair skew launch capture interface
  puts [format "WORST PAIR %s %s | %s | launch %.1f ps %s | capture %.1f ps %s | skew %+.1f ps" \
    $mode $corner $interface [dict get $arrival $launch] $launch [dict get $arrival $capture] $capture $skew]
  lassign $worst_register offset register time count mean
  puts [format "WORST REGISTER %s %s | %s | arrival %.1f ps | %d partners at %.1f ps | offset %+.1f ps | bar %.1f ps" \
    $mode $corner $register $time $count $mean $offset $bar]

  # BAR
  set outside [lsort -real -decreasing -index 0 [lmap item $outside { list [expr {abs([lindex $item 0])}] {*}$item }]]
  foreach item [lrange $outside 0 19] {
    lassign $item size offset register facing
    fail [format "port skew %+.1f ps at %s (%s, facing %s), over %.1f ps" $offset $register [level_of $register] $facing $bar]
  }
  if {[llength $outside] > 20} {
    fail [format "port skew over %.1f ps at %d more registers" $bar [expr {[llength $outside] - 20}]]
  }
  # Registers over the bar, by their own level and the levels they face.
  set count_by_side {}
  foreach item $outside {
    dict incr count_by_side "[level_of [lindex $item 2]] facing [lindex $item 3]"
  }
  dict for {side count} $count_by_side {
    puts "OUTSIDE $side | $count registers"
  }

} message]} {
  fail "error: $message"
}

finish
