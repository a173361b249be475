read_db $::env(DB_IN)
write_def $::env(DEF_OUT)

# Taps carry no logic and have no Liberty function.
if {[info exists ::env(NETLIST_OUT)]} {
  write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_OUT)
}
