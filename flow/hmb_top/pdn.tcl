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
# so every channel and slice row, since the pitch divides the row pitch. The
# M9 pairs are centred on the spine.
set channel_middle [expr {$die_height - $band_height - 2 * $slice_height - 1.5 * $channel_height}]
set strap8_offset [expr {fmod($channel_middle - $strap8_gap / 2.0 - $strap8_width / 2.0, $strap89_pitch)}]
set strap8_spacing [expr {$strap8_gap - $strap8_width}]
set strap9_offset [expr {fmod($die_width / 2.0 - $strap89_pitch / 4.0 - $strap9_width / 2.0, $strap89_pitch)}]
set strap9_spacing [expr {$strap89_pitch / 2.0 - $strap9_width}]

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
add_pdn_stripe -grid top -layer M8 -width $strap8_width -spacing $strap8_spacing -pitch $strap89_pitch \
  -offset $strap8_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $strap9_width -spacing $strap9_spacing -pitch $strap89_pitch \
  -offset $strap9_offset -extend_to_boundary
# The rails overlap along their whole length, and a V1 array at the minimum
# pitch puts some 8 million cuts into the top, each a shape that the
# detailed router loads. One cut every 0.54 um still leaves no cell more
# than 0.27 um of M1 from its rail via.
add_pdn_connect -grid top -layers {M1 M2} -cut_pitch 0.54
add_pdn_connect -grid top -layers {M2 M5}
# V6 and V7 need 78 nm between cuts, V8 114 nm; pdngen packs them closer.
# A stack from M5 to M8 leaves an M6 pad as tall as its via array, and M6
# may be at most 640 nm wide across its direction. Across the full width of
# a 1.6 um M8 strap the array had 20 rows and a pad of 1.536 um; eight
# rows give a pad of 0.600 um.
set stack_rows 8
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices: M8 pairs at half the top's pitch, one pair straddling the
# slice's middle, and a stack from each M8 strap to every M5 supply pin it
# crosses. Over a slice these replace the top's M8 straps. Offsets count
# from the lower edge of the slice's halo, and every slice row lies at the
# same phase of the pitch.
set slice_halo_y 0.5
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hmb_slice"} {
    set box [$inst getBBox]
    set slice_middle [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set slice_origin [expr {[ord::dbu_to_microns [$box yMin]] - $slice_halo_y}]
  }
}
set slice_strap8_pitch [expr {$strap89_pitch / 2.0}]
set slice_strap8_offset [expr {fmod($slice_middle - $strap8_gap / 2.0 - $strap8_width / 2.0 - $slice_origin, $slice_strap8_pitch)}]
define_pdn_grid -name slices -voltage_domains CORE -macro -cells hmb_slice -grid_over_pg_pins \
  -halo [list 0.5 $slice_halo_y 0.5 $slice_halo_y]
add_pdn_stripe -grid slices -layer M8 -width $strap8_width -spacing $strap8_spacing -pitch $slice_strap8_pitch \
  -offset $slice_strap8_offset
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch 0.114

pdngen

# Every strap, rail and pin of each supply must be in one piece. The check
# stops the run (PSM-0069) on any floating shape.
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/2_2_pdn.odb
