set corner $::env(SPEF_CORNER)

foreach lib $::env(SPEF_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_IN)

# EXTRACTION
# The kit's rules hold a single process model, so every timing corner takes
# model 0 and the corners' parasitics come out equal.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
