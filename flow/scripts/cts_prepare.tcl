# DONT-USE LIST
source $::env(PROJECT_DIR)/flow/scripts/dont_use.tcl

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um. Trunks are routed on M5 and
# above (19 ohm/um), so the tree is sized with M5's values.
set_wire_rc -clock -layer M5

# MACROS OFF THE TREE
# The tree builder would give the SRAM clock pins a macro tree of their own,
# clocked well ahead of the registers at their pins, which costs hold
# buffers in the channels. Their clock pins leave the net while the tree is
# built, and cts_repair.tcl puts them on the register tree. A macro behind a
# clock gate keeps its gate, whose CLK pin leaves the net in its place.
set ::detached_clock_pins {}
if {[info exists ::env(CTS_DETACHED_MACROS)]} {
  set block [ord::get_db_block]
  set gated 0
  foreach inst [$block getInsts] {
    if {![string match $::env(CTS_DETACHED_MACROS) [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 910 "[$inst getName] has no connected clk pin"
    }

    # Gate in front of the macro
    set gate NULL
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isSequential]} {
        set gate [$driver getInst]
      }
    }
    if {$gate ne "NULL"} {
      set macro_pin $iterm
      set iterm [$gate findITerm CLK]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 911 "[$gate getName], the clock gate of [$inst getName], has no connected CLK pin"
      }

      # The kit's smallest gate, as synthesis leaves it, gives the macro's
      # clk pin far more clock slew than sign-off allows.
      if {[info exists ::env(MACRO_GATE_CELL)]} {
        replace_cell [$gate getName] $::env(MACRO_GATE_CELL)
      }

      # A gate that placement left far from the pin is moved onto it, and
      # the legalizer after the tree finds it the nearest free site.
      lassign [$macro_pin getAvgXY] found pin_x pin_y
      lassign [$gate getLocation] gate_x gate_y
      set distance [ord::dbu_to_microns [expr {abs($gate_x - $pin_x) + abs($gate_y - $pin_y)}]]
      if {[info exists ::env(MACRO_GATE_REACH)] && $distance > $::env(MACRO_GATE_REACH)} {
        $gate setLocation $pin_x $pin_y
        puts [format "%s stands %.1f um from the clk pin of %s, moved to the pin" [$gate getName] $distance [$inst getName]]
      } else {
        puts [format "%s stands %.1f um from the clk pin of %s" [$gate getName] $distance [$inst getName]]
      }
      incr gated
    }

    lappend ::detached_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
  puts "Detached the clock pins of [llength $::detached_clock_pins] macros, $gated of them at their clock gates"
}
