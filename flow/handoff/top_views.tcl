# Hand-off views of the routed hmb_top for one corner ($CORNER), each corner
# in a session of its own: Liberty and SPEF, and from the slow corner's
# session the LEF abstract

source flow/hmb_top/setup.tcl
set build $::env(BUILD_DIR)
read_db $build/6_final.odb
source flow/hmb_top/libs.tcl
set output $build/final
file mkdir $output

# extracted parasitics
# The kit has one set of extraction rules, so the three corners get the
# same SPEF, and each is read in its own corner's session.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set name ${design}_$corner
write_spef $output/$name.spef
read_spef $output/$name.spef

# The top's constraints drive every input from a BUFx4, whose delay
# write_timing_model would count into every arc of the model, clock pins
# included. The model is written from a copy without that line. Parasitics
# come first, since the port budgets are placed at the mean clock arrival.
set sdc_in [open $sdc_file]
set sdc_text [read $sdc_in]
close $sdc_in
set removed [regsub -all {(?n)^set_driving_cell .*$} $sdc_text "" sdc_text]
if {$removed != 1} {
  error "top views: $removed set_driving_cell lines in $sdc_file, not 1"
}
set view_sdc $output/${name}_view.sdc
set sdc_out [open $view_sdc w]
puts -nonewline $sdc_out $sdc_text
close $sdc_out
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name $name -cell_name $design $output/$name.lib
file delete $view_sdc

if {$corner eq "ss"} {
  # LEF abstract
  # The routing layers up to $max_route_layer are obstructed over the whole
  # die. M8 and M9 are obstructed whole as well because the supply grid
  # occupies them, and the chip connects to that grid at the VDD and VSS
  # pins. The obstructions exist in this session only and are not saved.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    if {[$layer getName] eq $max_route_layer} {
      break
    }
  }
  write_abstract_lef -bloat_occupied_layers $output/$design.lef
}
