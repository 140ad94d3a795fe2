# Detailed routing of a level that the ECO round gave new cells

source flow/$::env(BLOCK)/setup.tcl
set build $::env(BUILD_DIR)
set corners {SS TT FF}
set input $build/5_3_eco_placed.odb
set clock_tree_built 1
source flow/common/open.tcl
source flow/common/reports.tcl
source flow/common/clock_report.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# The router does not add a few nets to a routed level: on the seventh
# build, with only the changed nets cleared, it stood at 670,834 violations
# a third of the way through its first pass. So every signal and clock wire
# is removed and the router starts afresh, as in the route stage.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: wires of $cleared nets removed"

# The router follows the guides of the ECO round's incremental global
# route, kept in the database. A fresh global route here gave the eleventh
# slice 30 pins over the slew limit (577.5 ps at worst, on a net of fanout
# 2 that read 201.4 ps on the first route) and hold -19.1 ps at FF.

# The router can stop on a pin without an access point (DRT-1231). The wires
# of the nets it names are then removed, and it starts again, at most three
# times.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -drc_report_iter_step 10 -verbose 1} message]} {
    break
  }
  puts "eco: detailed route attempt $attempt stopped: $message"
  set pins [regexp -all -inline {[^\s(){}]+/[^\s(){}.]+} $message]
  if {$attempt == 3 || ![string match *1231* $message] || ![llength $pins]} {
    error "eco: detailed route failed: $message"
  }
  foreach name $pins {
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      odb::dbWire_destroy [[$iterm getNet] getWire]
    }
  }
}
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "eco: [llength $unrouted] nets without wires after the route ([join [lrange $unrouted 0 4] {, }])"
}
write_db $build/5_3_eco_routed.odb

# timing of the new route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_3_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/5_3_eco.spef
}
report_stage 5_3_eco_routed

# The new route moves timing away from the ECO round's figures, which were
# read on the first route: on the tenth slice setup went from the ECO's
# margin to -47.5 ps. The ECO round's threshold swaps are therefore made
# again on the new route's parasitics.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
source flow/common/swaps.tcl
threshold_swaps eco_route

# Extraction re-encodes the wires of the database it reads, so the swaps
# are made on a fresh copy of the routed database.
set routed [odb::dbDatabase_create]
odb::read_db $routed $build/5_3_eco_routed.odb
set routed_block [[$routed getChip] getBlock]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $before [$inst getName]]} {
    [$routed_block findInst [$inst getName]] swapMaster [$routed findMaster $master]
    incr swapped
  }
}
puts "eco_route: $swapped cells swapped in the routed database"
odb::write_db $routed $build/5_3_eco.odb
report_stage 5_3_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/5_3_eco_electrical.txt
