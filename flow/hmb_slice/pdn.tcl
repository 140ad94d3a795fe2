# hmb_slice power grid: M1 and M2 rails, a ring on M4 and M5, M5 straps as supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The M5 straps are the slice's supply pins, which the top reaches from M8
# and M9 through via stacks. They are 0.216 um wide, the second width of
# M5's width table: with the first (0.12 um) the top's drop read 2.22% per
# rail against 1.5%, most of it along these pins, and an estimate on the
# top's grid with 0.216 um pins gave 1.11% and 1.12%. Their pitch ($strap_pitch, from the floorplan)
# puts at least one strap of each supply across every macro, whose own
# supply bars run on M4. No M4 straps run over the rows, because they would
# block the M2 to M5 stacks.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_ring -grid core -layers {M5 M4} -widths {0.12 0.12} -spacings {0.072} -core_offset {0.084}
# The rails run on into the ring, so that the cells between the last strap
# and the core edge, the port buffers among them, are fed from both ends.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch $strap_pitch -offset 0.3 -extend_to_core_ring
# One V1 cut every 0.54 um instead of a full array along each rail overlap,
# which gave the detailed router 1.2 million cuts to load. No cell is more
# than 0.27 um of M1 from its rail via.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch 0.54
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}

# Macros
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macros -halo {1 1 1 1}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
