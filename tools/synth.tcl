# Settings come from the environment, set by tools/tools.mk.
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first library sets the units, so the macros come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# DESIGN
# Registers keep their names, values and polarity, so that the equivalence
# and RTL checks can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -stages $out/stages

# REPORTS
report_results
report_cell_usage
report_checks -path_count 20 -group_path_count 20
report_check_types -max_slew -max_capacitance -violators

write_netlist $out/synth.v
