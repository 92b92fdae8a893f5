# Power grid on ASAP7

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7

# Cell rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Ring on M6 and M7 and straps on M7, which leaves M8 and M9 to the chip.
# M6 stays out of the core because pdngen finds no room for the rails' via
# stacks to M7 under an M6 strap, and leaves those rails unconnected.
add_pdn_ring -grid core -layers {M6 M7} -widths {0.288 0.544} -spacings {0.096 0.096} -core_offsets {0.2 0.2}
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7 -extend_to_core_ring

add_pdn_connect -grid core -layers {M1 M2}
# Stacks from the rails to the M7 straps: two cut columns and a cut pitch
# of 78 nm on every via layer of the stack (V2 to V6). pdngen's default
# stack put a 0.52 um M3 bar across the strap at every rail, which blocked
# three M3 tracks a row and covered the SE pins of scan flops (29 M3 spacing
# markers and an M2 short in run F3), and left its V6 cuts 34 nm apart,
# where the deck wants 45 (7,447 V6.S.1-2-3 in run F3).
add_pdn_connect -grid core -layers {M2 M7} -max_columns 2 -cut_pitch {0.078 0.078}
# Space the V6 cuts 78 nm apart, since pdngen's default pitch leaves 34 nm
# between cuts and the rule deck wants 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
