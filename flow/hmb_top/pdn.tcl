# hmb_top power grid: M8 and M9 over the die, stacked vias down to the slices'
# M5 supply pins and to the top's own rails through M5 straps
source flow/hmb_top/setup.tcl
set build $::env(BUILD_DIR)
read_db $build/2_1_floorplan.odb
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M8 pair straddles the middle of the channel between rows 2 and 3, and
# so every channel, since the pitch divides the row pitch. The M9 pairs are
# centred on the spine.
set channel_middle [expr {$die_height - $band_height - 2 * $slice_height - 1.5 * $channel_height}]
set pair_gap [expr {$strap89_pitch / 2.0}]
set strap8_offset [expr {fmod($channel_middle - $pair_gap / 2.0 - $strap89_width / 2.0, $strap89_pitch)}]
set strap9_offset [expr {fmod($die_width / 2.0 - $pair_gap / 2.0 - $strap89_width / 2.0, $strap89_pitch)}]
set strap89_spacing [expr {$pair_gap - $strap89_width}]

# The top's straps below M6 stay off the slices. pdngen would otherwise run
# the M5 straps straight across them and onto their supply pins.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hmb_slice"} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# top grid: rails, M5 straps in the bands, spine and channels, M8 and M9
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $strap5_width -spacing $strap5_spacing -pitch $strap5_pitch -offset 0.3
add_pdn_stripe -grid top -layer M8 -width $strap89_width -spacing $strap89_spacing -pitch $strap89_pitch \
  -offset $strap8_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $strap89_width -spacing $strap89_spacing -pitch $strap89_pitch \
  -offset $strap9_offset -extend_to_boundary
# The rails overlap along their whole length, and a V1 array at the minimum
# pitch puts some 8 million cuts into the top, each a shape that the
# detailed router loads. One cut every 0.54 um still leaves no cell more
# than 0.27 um of M1 from its rail via.
add_pdn_connect -grid top -layers {M1 M2} -cut_pitch 0.54
add_pdn_connect -grid top -layers {M2 M5}
# V6 and V7 need 78 nm between cuts, V8 114 nm; pdngen packs them closer.
# A stack from M5 to M8 leaves an M6 pad as tall as its via array, and M6
# may be at most 640 nm wide across its direction. Across the full 1.6 um
# of an M8 strap the array had 20 rows and a pad of 1.536 um; eight rows
# give a pad of 0.600 um.
set stack_rows 8
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices: a stack from each M8 strap to every M5 supply pin it crosses
define_pdn_grid -name slices -voltage_domains CORE -macro -cells hmb_slice -grid_over_pg_pins -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows

pdngen

# Every strap, rail and pin of each supply must be in one piece. The check
# stops the run (PSM-0069) on any floating shape.
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/2_2_pdn.odb
