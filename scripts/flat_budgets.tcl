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
    puts "FLAT BUDGETS PASS"
    exit 0
  }
  puts "FLAT BUDGETS FAIL"
  exit 1
}

# INPUTS
if {$mode ni {func shift} || $corner ni {slow fast}} {
  fail "unknown mode $mode or corner $corner"
}
set names {TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF FLAT_SDC PARTITION_SDC BUDGET_TABLE}
if {[info exists ::env(BUDGET_OVERLAY)] && $::env(BUDGET_OVERLAY) ne ""} {
  lappend names BUDGET_OVERLAY
}
foreach name $names {
  if {![info exists ::env($name)]} {
    fail "missing input $name"
    continue
  }
  puts "input $name $::env($name)"
  if {$name ne "BUDGET_TABLE" && ![file readable $::env($name)]} {
    fail "missing input $name ($::env($name))"
  }
}
if {[llength $failures] > 0} {
  finish
}

# PARTITION BUDGETS
# The budgets are taken from the partition's own SDC, the one its sign-off
# times against, so that the two can't part. The SDC runs in an interpreter
# of its own whose SDC commands only record what they are given. An overlay
# runs after it and replaces the budget of every port it names.
proc read_budgets {mode files} {
  set reader [interp create]
  $reader eval {
    set delays {}
    set clock_period {}
    set uncertainty {}

    proc unknown {args} {
      error "[lindex $args 0] is not known to the budget reader"
    }

    # The sign-off helper is replaced by at_mean_arrival below.
    proc source {file} {}

    proc create_clock {args} {
      global clock_period
      set clock_period [lindex $args [expr {[lsearch $args -period] + 1}]]
    }

    proc set_clock_uncertainty {args} {
      global uncertainty
      foreach side {setup hold} {
        set at [lsearch $args -$side]
        if {$at >= 0} {
          dict set uncertainty $side [lindex $args $at+1]
        }
      }
    }

    foreach command {get_clocks get_lib_cells all_inputs all_outputs} {
      proc $command {args} { return {} }
    }
    foreach command {set_case_analysis set_false_path set_timing_derate set_driving_cell set_load} {
      proc $command {args} {}
    }

    proc at_mean_arrival {clock} {
      return [list -clock $clock -reference_pin mean]
    }

    # A port list is one item, its direction and name patterns.
    proc get_ports {args} {
      set direction any
      set at [lsearch $args -filter]
      if {$at >= 0} {
        regexp {direction == (\w+)} [lindex $args $at+1] -> direction
      }
      return [list [list ports $direction [lindex $args end]]]
    }

    proc record_delay {kind arguments} {
      global delays
      set side both
      set reference {}
      set values {}
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
          -max { set side max }
          -min { set side min }
          -clock { incr index }
          -reference_pin { incr index; set reference [lindex $arguments $index] }
          default { lappend values $word }
        }
      }
      if {$reference ne "mean"} {
        error "$kind [join $arguments] does not count from the mean clock arrival"
      }
      lassign $values delay ports
      foreach item $ports {
        lassign $item tag direction patterns
        foreach pattern $patterns {
          lappend delays [list $kind $side $pattern $delay]
        }
      }
    }

    proc set_input_delay {args} { record_delay input $args }
    proc set_output_delay {args} { record_delay output $args }
  }
  $reader eval [list set ::SIGNOFF_MODE $mode]
  foreach file $files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    $reader eval $text
  }
  set result [list period [$reader eval {set clock_period}] uncertainty [$reader eval {set uncertainty}] \
    delays [$reader eval {set delays}]]
  interp delete $reader
  return $result
}

# The last delay set on a port binds it, as in the SDC.
proc budget_of {direction side name} {
  global budget_delays
  set found {}
  foreach entry $budget_delays {
    lassign $entry kind entry_side pattern delay
    if {$kind eq $direction && $entry_side in [list $side both] && [string match $pattern $name]} {
      set found $delay
    }
  }
  return $found
}

if {[catch {

  set budget_files [list $::env(PARTITION_SDC)]
  if {"BUDGET_OVERLAY" in $names} {
    lappend budget_files $::env(BUDGET_OVERLAY)
  }
  set budgets [read_budgets $mode $budget_files]
  set period [dict get $budgets period]
  set budget_delays [dict get $budgets delays]
  if {![string is double -strict $period] || ![dict exists $budgets uncertainty setup] ||
      ![dict exists $budgets uncertainty hold] || [llength $budget_delays] == 0} {
    error "no clock, uncertainty or port delay in $budget_files"
  }
  set setup_uncertainty [dict get $budgets uncertainty setup]
  set hold_uncertainty [dict get $budgets uncertainty hold]
  puts "budgets from $budget_files: period $period ps, uncertainty $setup_uncertainty ps setup and\
    $hold_uncertainty ps hold, [llength $budget_delays] port delays"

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
  set share [expr {100.0 * ($unannotated + $partial) / [llength [get_nets -hierarchical *]]}]
  puts [format "annotation %d unannotated and %d partly annotated drivers (%.2f%%)" $unannotated $partial $share]
  if {$share > 1.0} {
    fail [format "parasitics missing on %.2f%% of the nets" $share]
    finish
  }

  # CONSTRAINTS
  # As in the flat timing, with the parasitics read first and the SRAMs
  # derated as the partition's SDC derates them.
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
  set srams [get_lib_cells -quiet */fakeram*]
  if {[llength $srams] > 0} {
    set_timing_derate -early 0.90 -cell_delay $srams
    set_timing_derate -late 1.10 -cell_delay $srams
    set_timing_derate -early 1.10 -cell_check $srams
    set_timing_derate -late 1.10 -cell_check $srams
  }

  # Times that the timer found, without the infinities of untimed pins
  proc finite {values} {
    return [lsearch -all -inline -regexp $values {^-?[0-9.]+([eE][-+]?[0-9]+)?$}]
  }

  # MEAN CLOCK ARRIVAL OF EACH INSTANCE
  # The partition's SDC counts every budget from the register that
  # at_mean_arrival finds nearest the mean of its registers, and the timer
  # takes that register's late or early clock as the check needs. Here each
  # instance's registers, the SRAMs left out, give a late and an early mean.
  set clock_pins [all_registers -rise_clock clk -edge_triggered -clock_pins]
  set mean_arrival {}
  foreach instance $instances {
    set path [get_full_name $instance]
    set late_sum 0.0
    set early_sum 0.0
    set count 0
    foreach pin $clock_pins {
      if {![string match $path/* [get_full_name $pin]]} continue
      if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {[llength [finite [list $late $early]]] != 2} {
        error "no clock arrival at [get_full_name $pin]"
      }
      set late_sum [expr {$late_sum + $late}]
      set early_sum [expr {$early_sum + $early}]
      incr count
    }
    if {$count == 0} {
      error "no register in $path"
    }
    dict set mean_arrival $path late [expr {$late_sum / $count}]
    dict set mean_arrival $path early [expr {$early_sum / $count}]
    puts [format "MEAN %s %s %s | %d registers | early %.1f ps | late %.1f ps | midway %.1f ps" $path $mode $corner \
      $count [dict get $mean_arrival $path early] [dict get $mean_arrival $path late] \
      [expr {($late_sum + $early_sum) / 2.0 / $count}]]
  }

  # PIN GROUPS
  set groups {lane lane_* bridge_outer bridge_outer_* bridge_spine bridge_spine_* xbar_tx xbar_tx_* \
    xbar_rx xbar_rx_* cfg cfg_* rst_n rst_n scan scan_*}

  # Leaf pins on the partition's side of a pin's net, or on the top's side,
  # that drive the net (role output) or load it (role input). A pin of
  # another partition on the top's net is followed into that partition.
  proc inside_pins {pin role} {
    set found {}
    foreach net [get_nets -quiet [get_full_name $pin]] {
      foreach leaf [get_pins -quiet -of_objects $net] {
        if {[get_property $leaf direction] eq $role} {
          lappend found $leaf
        }
      }
    }
    return $found
  }

  proc outside_pins {pin role} {
    global partition
    set net [get_nets -quiet -of_objects $pin]
    if {[llength [get_ports -quiet -of_objects $net]] > 0} {
      error "[get_full_name $pin] meets a port of the top with no cell between"
    }
    set found {}
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_full_name $other] eq [get_full_name $pin]} continue
      if {[get_property [get_cells -of_objects $other] ref_name] eq $partition} {
        lappend found {*}[inside_pins $other $role]
      } elseif {[get_property $other direction] eq $role} {
        lappend found $other
      }
    }
    return $found
  }

  proc times {pins property} {
    set values {}
    foreach pin $pins {
      lappend values {*}[finite [list [get_property $pin ${property}_rise] [get_property $pin ${property}_fall]]]
    }
    return $values
  }

  proc constant_pin {pins} {
    foreach pin $pins {
      if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        return 1
      }
    }
    return 0
  }

  # Worst pin of each group and check: margin, measured, allowed, pin and
  # the delay of the wire across the boundary at that pin.
  proc keep_worst {key margin measured allowed pin {wire -}} {
    global worst
    if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $margin $measured $allowed $pin $wire]
    }
  }

  # Each check is taken at the end of the pin's net that is worse for it,
  # the late checks at the partition's cell and the early ones at the
  # top's. The wire across the boundary thus never helps a budget.
  set worst {}
  set counts {}
  foreach instance $instances {
    set path [get_full_name $instance]
    set late_mean [dict get $mean_arrival $path late]
    set early_mean [dict get $mean_arrival $path early]
    foreach pin [get_pins $path/*] {
      set name [lindex [split [get_full_name $pin] /] end]
      if {$name eq "clk"} continue
      set group ""
      foreach {candidate pattern} $groups {
        if {[string match $pattern $name]} {
          set group $candidate
          break
        }
      }
      if {$group eq ""} {
        error "pin [get_full_name $pin] belongs to no group"
      }
      set direction [expr {[get_property $pin direction] eq "input" ? "input" : "output"}]
      set key [list $path $group $direction]
      dict incr counts [list {*}$key pins]

      set late_budget [budget_of $direction max $name]
      set early_budget [budget_of $direction min $name]
      if {$late_budget eq "" || $early_budget eq ""} {
        error "no $direction budget for $name in the partition's SDC"
      }

      if {$direction eq "input"} {
        set inside [inside_pins $pin input]
        set outside [outside_pins $pin output]
        if {[llength $inside] == 0} {
          dict incr counts [list {*}$key unread]
          continue
        }
        set late [times $inside arrival_max]
        set early [times $outside arrival_min]
        set far [times $outside arrival_max]
      } else {
        set inside [inside_pins $pin output]
        set outside [outside_pins $pin input]
        if {[llength $outside] == 0} {
          dict incr counts [list {*}$key open]
          continue
        }
        set late [times $inside required_max]
        set early [times $outside required_min]
        set far [times $outside required_max]
      }
      if {[llength $late] == 0 && [llength $early] == 0 && [constant_pin [concat $inside $outside]]} {
        dict incr counts [list {*}$key constant]
        continue
      }
      if {[llength $late] == 0 || [llength $early] == 0 || [llength $far] == 0} {
        dict incr counts [list {*}$key untimed]
        continue
      }
      dict incr counts [list {*}$key timed]

      # An input launched late must arrive no later than its late budget
      # after the late mean, and one launched early no earlier than its early
      # budget after the early mean. An output's setup required time must
      # leave the partition the period less the setup uncertainty and the
      # late budget after the early mean, and its hold required time must
      # ask no more than the hold uncertainty less the early budget after the
      # late mean.
      if {$direction eq "input"} {
        set measured [expr {[tcl::mathfunc::max {*}$late] - $late_mean}]
        set wire [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::max {*}$far]}]
        keep_worst [list {*}$key late] [expr {$late_budget - $measured}] $measured $late_budget $name $wire
        set measured [expr {[tcl::mathfunc::min {*}$early] - $early_mean}]
        keep_worst [list {*}$key early] [expr {$measured - $early_budget}] $measured $early_budget $name
      } else {
        set allowed [expr {$period - $setup_uncertainty - $late_budget}]
        set measured [expr {[tcl::mathfunc::min {*}$late] - $early_mean}]
        set wire [expr {[tcl::mathfunc::min {*}$far] - [tcl::mathfunc::min {*}$late]}]
        keep_worst [list {*}$key late] [expr {$measured - $allowed}] $measured $allowed $name $wire
        set allowed [expr {$hold_uncertainty - $early_budget}]
        set measured [expr {[tcl::mathfunc::max {*}$early] - $late_mean}]
        keep_worst [list {*}$key early] [expr {$allowed - $measured}] $measured $allowed $name
      }
    }
  }

  # TABLE
  proc count_of {key kind} {
    global counts
    return [expr {[dict exists $counts [list {*}$key $kind]] ? [dict get $counts [list {*}$key $kind]] : 0}]
  }

  set table [open $::env(BUDGET_TABLE) w]
  set columns "%-8s %-13s %-6s %-5s %-6s %5s %5s %-5s %9s %9s %9s %7s  %s"
  puts $table [format $columns instance group dir mode corner pins timed check measured allowed margin wire pin]
  set misses 0
  foreach instance $instances {
    set path [get_full_name $instance]
    foreach {group pattern} $groups {
      foreach direction {input output} {
        set key [list $path $group $direction]
        set pins [count_of $key pins]
        if {$pins == 0} continue
        set timed [count_of $key timed]
        set others {}
        foreach kind {constant unread open untimed} {
          if {[count_of $key $kind] > 0} {
            lappend others "[count_of $key $kind] $kind"
          }
        }
        set note [join $others ", "]
        if {[count_of $key untimed] > 0} {
          fail "$path $group $direction: [count_of $key untimed] pins without a time"
        }
        if {$timed == 0} {
          puts $table [format $columns $path $group $direction $mode $corner $pins 0 - - - - - "none timed: $note"]
          puts "BUDGET $path $group $direction $mode $corner | $pins pins | none timed: $note"
          continue
        }
        set fields {}
        foreach check {late early} {
          lassign [dict get $worst [list {*}$key $check]] margin measured allowed pin wire
          if {$wire ne "-"} {
            set wire [format %.1f $wire]
          }
          puts $table [format $columns $path $group $direction $mode $corner $pins $timed $check \
            [format %.1f $measured] [format %.1f $allowed] [format %.1f $margin] $wire \
            [string trim "$pin[expr {$note eq "" ? "" : "; $note"}]"]]
          lappend fields [format "%s %.1f ps against %.1f ps, margin %.1f ps at %s" $check $measured $allowed $margin $pin]
          if {$margin < 0} {
            incr misses
            set what [expr {$direction eq "input" ? "arrival" : "required time"}]
            puts [format "MISS %s %s %s %s %s %s | %s %.1f ps from the mean, budget %.1f ps, short by %.1f ps at %s, boundary wire %s ps" \
              $path $group $direction $mode $corner $check $what $measured $allowed [expr {-$margin}] $pin $wire]
          }
        }
        puts "BUDGET $path $group $direction $mode $corner | $pins pins, $timed timed | [join $fields { | }]"
      }
    }
  }
  close $table
  if {$misses > 0} {
    fail "$misses budgets missed"
  }

} message]} {
  fail "error: $message"
}

finish
