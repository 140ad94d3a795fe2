# ECO round on a routed level: threshold swaps on extracted parasitics
#
# The detailed router cannot add a few nets to a routed level here: on this
# database it routed every net again, from worse guides. So the ECO changes
# only threshold flavours, whose cells have the same layout, and leaves every
# wire in place.

source flow/$::env(BLOCK)/setup.tcl
set build $::env(BUILD_DIR)
set corners {SS FF}
set input $build/5_2_route.odb
set clock_tree_built 1
source flow/common/open.tcl
source flow/common/reports.tcl
source flow/common/clock_report.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# extracted parasitics, read for each corner on its own
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_3_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/5_3_eco.spef
}
report_stage 5_3_eco_before

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# The global router follows every change of a cell, and needs its state
# for that even though nothing is routed again.
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25
global_route -start_incremental

# Setup. The margin covers the drift from the parasitics of this round to
# sign-off's.
repair_timing -setup -setup_margin 10 -sequence vt_swap

# Slew. The driver of each net over the limit takes the next faster flavour.
set flavour_next {R L L SL}
for {set round 1} {$round <= 2} {incr round} {
  sta::with_output_to_variable slew_report {
    report_check_types -max_slew -violators
  }
  set drivers {}
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set net [get_nets -of_objects [get_pins $pin_name]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  set swapped 0
  foreach name [lsort -unique $drivers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour] || $flavour eq "SL"} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $stem[dict get $flavour_next $flavour]]
    incr swapped
  }
  puts "eco: slew round $round, $swapped drivers swapped"
}

global_route -end_incremental

# Every change must keep the cell's layout, so that the routing stays valid.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco: new cell $name"
  }
  set old [[ord::get_db] findMaster [dict get $before $name]]
  set new [$inst getMaster]
  if {[$old getName] ne [$new getName]} {
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      error "eco: $name changed from [$old getName] to [$new getName]"
    }
    incr changed
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "eco: cells were removed"
}
puts "eco: $changed cells changed flavour"

write_db $build/5_3_eco.odb
report_stage 5_3_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/5_3_eco_electrical.txt
