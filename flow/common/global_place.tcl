# Global placement of one level, timing and routability driven

source flow/$::env(BLOCK)/setup.tcl
set build $::env(BUILD_DIR)
set corners {SS}
set input $build/2_floorplan.odb
source flow/common/open.tcl
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25

# Timing-driven placement buffers nets on the way, so the new cells get
# their supplies afterwards.
global_placement -timing_driven -routability_driven -density $place_density
global_connect

# A partial blockage steers global placement only. The detailed placer takes
# it as a hard one and could not legalize the port buffers under it, so it
# is removed here, which leaves its spare room to the later repairs.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
write_db $build/3_1_global.odb
