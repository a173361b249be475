# CROSSBAR COLUMNS
# Repair can widen a column register past its slot, and a firm register is
# never legalized. The column registers are released before detailed
# placement, so that legalization moves such a register by a few sites.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] ne "BLOCK"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Released $released column registers for detailed placement"
