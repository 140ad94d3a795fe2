# hmb_top ECO round on the routed database ($ECO_INPUT), with sign-off's
# slow-corner parasitics ($ECO_SPEF): timing repair, legalization of the new
# and resized cells only, and routing of the nets they touch
source flow/hmb_top/setup.tcl
set build $::env(BUILD_DIR)
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

source flow/hmb_top/libs.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(ECO_SPEF)
set_dont_use $dont_use

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -setup
repair_timing -hold

# Cells that kept their master are locked while the new and resized ones are
# legalized, so that nothing else moves.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

# The router keeps old wires on nets whose pins moved, so those are cleared.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt
global_connect
write_db $build/7_eco.odb
