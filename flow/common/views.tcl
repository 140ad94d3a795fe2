# Views of a hardened level for its parent: a LEF abstract and a Liberty
# timing model for one corner ($VIEW_CORNER), each corner in a session of its own

source flow/$::env(BLOCK)/setup.tcl
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set input $build/3_place.odb

# The view's SDC has no driving cell, see the constraints.
set timing_view 1
source flow/common/open.tcl
estimate_parasitics -placement
file mkdir $build/views

set name ${design}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $design $build/views/$name.lib

# LEF abstract, once, from the slow corner's session
# Every routing layer of the level is obstructed over the whole outline, so
# that the parent routes only above $max_layer across it. The obstructions
# exist in this session only and are not saved.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    if {[$layer getName] eq $max_layer} {
      break
    }
  }
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
