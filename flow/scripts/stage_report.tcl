# Timing, clock and size of a stage, written to REPORTS_DIR/STAGE_timing.rpt
# and to the log. Setup is read at the slow corner, hold at the fast one.
proc stage_report {stage} {
  set file [open $::env(REPORTS_DIR)/${stage}_timing.rpt w]
  foreach {label command} {
    "setup" {report_worst_slack -max -digits 1}
    "setup" {report_tns -max -digits 1}
    "hold" {report_worst_slack -min -digits 1}
    "hold" {report_tns -min -digits 1}
    "clock skew, setup" {report_clock_skew -setup -digits 1}
    "clock skew, hold" {report_clock_skew -hold -digits 1}
    "worst setup ends" {report_checks -path_delay max -corner slow -group_path_count 30 -format end -digits 1}
    "worst hold ends" {report_checks -path_delay min -corner fast -group_path_count 15 -format end -digits 1}
    "worst setup paths" {report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1}
    "area" {report_design_area}
  } {
    with_output_to_variable text $command
    puts $file "== $label\n$text"
    puts "== $label\n$text"
  }

  # Mean clock arrival at the registers, as the port budgets count from it
  foreach corner {slow fast} {
    set line [format "mean clock arrival at %s: %.1f" $corner [mean_clock_arrival clk $corner]]
    puts $file $line
    puts $line
  }

  # Cells by kind, taps left out
  set counts [dict create cells 0 buffers 0 registers 0 clock 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match TAPCELL* $name] || [$master getType] eq "BLOCK"} {
      continue
    }
    dict incr counts cells
    if {[$master isSequential]} {
      dict incr counts registers
    } elseif {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffers
    }
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      dict incr counts clock
    }
  }
  set line "cells: [dict get $counts cells], registers [dict get $counts registers], buffers [dict get $counts buffers], clock tree [dict get $counts clock]"
  puts $file $line
  puts $line
  close $file
}
