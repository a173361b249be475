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
# built, and cts_repair.tcl puts them on the register tree.
set ::detached_clock_pins {}
if {[info exists ::env(CTS_DETACHED_MACROS)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::env(CTS_DETACHED_MACROS) [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 910 "[$inst getName] has no connected clk pin"
    }
    lappend ::detached_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
  puts "Detached the clock pins of [llength $::detached_clock_pins] macros"
}
