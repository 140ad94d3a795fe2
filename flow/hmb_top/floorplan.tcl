# hmb_top floorplan: die, slices, rows and taps
source flow/hmb_top/setup.tcl
set build $::env(BUILD_DIR)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $slice_lef
source flow/hmb_top/libs.tcl
read_verilog $build/1_synth.v
link_design $design

# The core spans the die from west to east, because the slices reach both
# edges. One row is left free at the north and south edges, so that the
# outer supply rails stay inside the die.
set row_height 0.27
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Slice s sits in row s/2 + 1, counted from the north, and in column s % 2.
# The east column is mirrored so that every slice faces the spine with its
# pin edge. Rows 1 and 3 are also turned upside down: the data buses lie at
# the north end of the slice's edge, and so every slice then has them next
# to its relay. place_macro moves each slice by less than a pitch so that
# its pins fall on the top's tracks.
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hmb_slice"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 8} {
  error "expected 8 instances of hmb_slice, found [llength $slices]"
}
set spine_left [expr {($die_width - $spine_width) / 2.0}]
set spine_right [expr {$spine_left + $spine_width}]
set index 0
foreach name $slices {
  set row [expr {$index / 2 + 1}]
  set top [expr {$die_height - $band_height - ($row - 1) * ($slice_height + $channel_height)}]
  set flipped [expr {$row % 2}]
  if {$index % 2 == 0} {
    set x [expr {$spine_left - $slice_width}]
    set orientation [expr {$flipped ? "MX" : "R0"}]
  } else {
    set x $spine_right
    set orientation [expr {$flipped ? "R180" : "MY"}]
  }
  place_macro -macro_name $name -location [list $x [expr {$top - $slice_height}]] -orientation $orientation
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "slice %s row %d column %d: %.3f %.3f %.3f %.3f %s" $name $row [expr {$index % 2}] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$inst getOrient]]
  incr index
}

# Rows stay in the bands, the spine and the channels. The blockages keep
# the top's cells off the slices also where a row edge would allow it.
lassign $slice_halo halo_x halo_y
foreach name $slices {
  set box [[$block findInst $name] getBBox]
  create_blockage -region [list \
    [expr {max(0, [ord::dbu_to_microns [$box xMin]] - $halo_x)}] \
    [expr {[ord::dbu_to_microns [$box yMin]] - $halo_y}] \
    [expr {min($die_width, [ord::dbu_to_microns [$box xMax]] + $halo_x)}] \
    [expr {[ord::dbu_to_microns [$box yMax]] + $halo_y}]]
}
tapcell -distance $tap_distance -halo_width_x $halo_x -halo_width_y $halo_y \
  -tapcell_master TAPCELL_ASAP7_75t_[lindex $synth_vt 0] \
  -endcap_master TAPCELL_ASAP7_75t_[lindex $synth_vt 0]

# scan flops
source flow/scan_swap.tcl

write_db $build/2_1_floorplan.odb
