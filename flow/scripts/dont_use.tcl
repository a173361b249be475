# DONT-USE LIST
# The database does not keep the list, and the flow sets it only in some of
# its stages, so every session that adds or resizes cells sources this
# before its first repair. The count of barred cells stands in the log.
set_dont_use $::env(DONT_USE_CELLS)

set barred 0
foreach cell [get_lib_cells */*] {
  if {[get_property $cell dont_use]} {
    incr barred
  }
}
if {$barred == 0} {
  error "no library cell matches the dont-use list: $::env(DONT_USE_CELLS)"
}
puts "dont-use list: $barred library cells barred"
