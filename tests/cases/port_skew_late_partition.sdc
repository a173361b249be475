# U_LG2 CLOCK ENTRY
# The top's wire into the clock pin of u_lg2 takes 65 ps in place of its
# extracted 5 ps at SS, so every register of u_lg2 is clocked about 60 ps late.
set partition_clock [get_pins u_lg2/clk]
set entry [get_pins -quiet -filter "direction == input" [get_fanout -from $partition_clock -pin_levels 1 -flat]]
set driver [get_pins -quiet -filter "direction == output" [get_fanin -to $partition_clock -pin_levels 1 -flat]]
if {[llength $entry] != 1 || [llength $driver] != 1} {
  error "clock entry of u_lg2 not found"
}
set_assigned_delay -net -from $driver -to $entry 65
