# ECO round on a routed level: repair on extracted parasitics, then
# legalization of the new and resized cells only and routing of their nets

source flow/$::env(BLOCK)/setup.tcl
set build $::env(BUILD_DIR)
set corners {SS FF}
set input $build/5_2_route.odb
set clock_tree_built 1
source flow/common/open.tcl
source flow/common/reports.tcl
source flow/common/clock_report.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set block [ord::get_db_block]

# extracted parasitics, read for each corner on its own
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_3_eco_before.spef
foreach corner $corners {
  read_spef -corner $corner $build/5_3_eco_before.spef
}
report_stage 5_3_eco_before

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair. The margins cover the 4 to 6 ps by which hold inside a block reads
# worse in flat timing, and the drift of the rerouted nets.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
set delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $clock_hold_margin
set_dont_use $delay_cells

# Cells that kept their master are locked while the new and resized ones are
# legalized, so that nothing else moves.
set kept {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  } else {
    incr changed
  }
}
puts "eco: $changed new or resized cells"
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The router keeps the old wires of a net whose pins moved, so the wires of
# every net on a new or resized cell are removed and routed again.
set cleared 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
}
puts "eco: $cleared nets cleared"
global_route -end_incremental
detailed_route \
  -output_drc $build/reports/5_3_eco_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1
global_connect
write_db $build/5_3_eco.odb
