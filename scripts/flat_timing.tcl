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
    puts "FLAT PASS"
    exit 0
  }
  puts "FLAT FAIL"
  exit 1
}

# INPUTS
if {$mode ni {func shift} || $corner ni {slow fast}} {
  fail "unknown mode $mode or corner $corner"
}
foreach name {TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF FLAT_SDC} {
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
  # The partitions come in as their routed netlists, so the design is linked
  # from the cells' Liberty alone and each lane_group instance is expanded.
  # A cell found in no library would otherwise become an empty box.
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
  # The top's SPEF stops at the partitions' pins. The partition's own SPEF is
  # read once for each instance under its path.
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
  # The SDC picks its mode from SIGNOFF_MODE. With the tree built, its port
  # budgets count from the mean clock arrival of the registers of both levels,
  # which is why the parasitics are read first.
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]

  # The partition's SRAMs have a typical view only, and the partition's SDC
  # derates them by 10% both ways. The top's SDC never saw them, so the same
  # derates are set here.
  set srams [get_lib_cells -quiet */fakeram*]
  if {[llength $srams] > 0} {
    set_timing_derate -early 0.90 -cell_delay $srams
    set_timing_derate -late 1.10 -cell_delay $srams
    set_timing_derate -early 1.10 -cell_check $srams
    set_timing_derate -late 1.10 -cell_check $srams
  }
  puts "SRAM derates on [llength $srams] library cells"

  # PATH CLASSES
  set top_cells {}
  set crossbar_cells {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $partition} continue
    lappend top_cells $cell
    set name [get_full_name $cell]
    if {[string match {u_crossbar.*} $name] || [string match {g_station*} $name]} {
      lappend crossbar_cells $cell
    }
  }
  set partition_cells {}
  set bridge_cells {}
  set inside {}
  foreach instance $instances {
    set cells [get_cells [get_full_name $instance]/*]
    lappend partition_cells {*}$cells
    lappend inside [list -from $cells -to $cells]
    foreach cell $cells {
      if {[string match {*/u_bridge_*} [get_full_name $cell]]} {
        lappend bridge_cells $cell
      }
    }
  }
  set bridge_nets [get_nets -quiet bridge_*]
  puts "cells: [llength $top_cells] top, [llength $partition_cells] in partitions,\
    [llength $crossbar_cells] crossbar, [llength $bridge_cells] bridge; [llength $bridge_nets] bridge nets"

  # A class is a list of searches, and a path belongs to it when any of them
  # finds it. Classes overlap, and "all" holds every timed path.
  set bridge [list [list -from $bridge_cells] [list -to $bridge_cells]]
  if {[llength $bridge_nets] > 0} {
    lappend bridge [list -through $bridge_nets]
  }
  set classes [list \
    inside $inside \
    partition_to_top [list [list -from $partition_cells -to $top_cells]] \
    top_to_partition [list [list -from $top_cells -to $partition_cells]] \
    crossbar [list [list -from $crossbar_cells] [list -to $crossbar_cells]] \
    bridge $bridge \
    ports [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]] \
    all [list {}]]

  # Worst slack with its start and end, and the endpoints below zero.
  proc class_slack {delay searches} {
    set worst {}
    set failing {}
    foreach search $searches {
      set least {}
      foreach end [find_timing_paths {*}$search -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$least eq "" || $slack < $least} {
          set least $slack
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
        }
      }
      if {$least ne "" && $least < 0} {
        foreach end [find_timing_paths {*}$search -path_delay $delay -slack_max 0 \
            -group_path_count 10000000 -endpoint_path_count 1] {
          if {[get_property $end slack] < 0} {
            dict set failing [get_full_name [get_property $end endpoint]] 1
          }
        }
      }
    }
    if {$worst eq ""} {
      return {}
    }
    return [list {*}$worst [dict size $failing]]
  }

  # SLACK
  dict for {class searches} $classes {
    set fields {}
    foreach {check delay} {setup max hold min} {
      set result [class_slack $delay $searches]
      if {$result eq ""} {
        lappend fields "$check none"
        fail "no $check paths in class $class"
        continue
      }
      lassign $result slack start end count
      lappend fields [format "%s %.1f ps, %d failing, %s -> %s" $check $slack $count $start $end]
      if {$slack < 0} {
        fail [format "%s slack %.1f ps in class %s, %d endpoints" $check $slack $class $count]
      }
    }
    puts "CLASS $class $mode $corner | [join $fields { | }]"
  }

  # WORST PATHS
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay max
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay min

} message]} {
  fail "error: $message"
}

finish
