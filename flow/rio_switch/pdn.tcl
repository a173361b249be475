# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2, straps on M5, M6 and M7. The M6 straps only join the
# vertical M5 and M7 straps, so their pitch is four times the partition's to
# leave M6 to the crossbar buses in the spine. The M7 straps run over the
# partitions too and are the top's supply pins, which the chip's M8 straps
# will cross.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
# The M6 pairs are centred on the spine's centre line and stand 17.28 um
# apart, so none comes near the partitions' spine edges. A pair 0.2 um from
# the north row's pins, with the M5 straps that rise to meet it, left the
# router 216 violations at the pin clusters there. The offset is the centre
# of a pair's first strap.
set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
set m6_pitch 17.28
set m6_offset [expr {fmod($die_height / 2 - 0.192, $m6_pitch)}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch $::env(TOP_M7_PITCH) -offset $::env(TOP_M7_OFFSET)
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 cuts of the stock via arrays stand 34 nm apart where the rules want 45,
# so every connection through V6 gets a cut pitch of 78 nm.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# PARTITIONS
# Each partition brings its supply as M6 straps. The top's M7 straps cross
# them and drop vias wherever they meet.
define_pdn_grid -macro -cells {lane_group} -name partition -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
