# ECO round on a routed level, on extracted parasitics: threshold swaps,
# which keep every wire, and buffers where a swap cannot mend a slew miss.
# A level with new cells is written for eco_route.tcl to route again.

source flow/$::env(BLOCK)/setup.tcl
set build $::env(BUILD_DIR)
set corners {SS TT FF}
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

# The global router follows every change of a cell and crashes without its
# state, so it is started here. It is ended only when cells were added:
# ending it removes the wires of every net on a changed cell.
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25
global_route -start_incremental

# Slew misses over the limit itself get a buffer half-way between the
# driver and the pin, ahead of the swaps below, since a repair run once the
# router follows the swaps stopped on a swapped net (RSZ-0074). On the
# seventh build the net into write-merge data macro 2's mask pin
# wmask_in[24] routed to 287.5 ps, far over its global-route estimate, and
# no swap of its driver mended it. A buffer takes the level through a new
# detailed route below. The buffers go in after the global router has
# started, so that it routes their nets: inserted ahead of it on the tenth
# slice, one buffer's output net got no guides and no wires.
sta::with_output_to_variable slew_report {
  report_check_types -max_slew -violators
}
set relays 0
set relayed {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || [get_property $pin direction] ne "input" || [dict exists $relayed $pin_name]} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  set location [list [ord::dbu_to_microns [expr {($x + $driver_x) / 2}]] [ord::dbu_to_microns [expr {($y + $driver_y) / 2}]]]
  puts "eco: [get_full_name $pin] over the slew limit, buffer at $location"
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location $location \
    -buffer_name eco_slew_$relays -net_name eco_slew_net_$relays
  dict set relayed $pin_name 1
  incr relays
}

# Flop clock pins far along a leaf wire of the clock tree get a relay: one
# buffer for the far pins of each clock net, half-way between the net's
# driver and their centre. On the eleventh slice one leaf buffer (BUFx8 SL,
# 17.1 ps of output slew at TT) reached eight flop clock pins at 130.0 ps of
# slew at TT in sign-off against the limit of 60 ps; the driver was
# already SL, so no swap could mend it, and the pins were far under the
# library's slew limit, so the loop above passed them by. The next worst
# flop clock pin read 46.7 ps on that route. The limit here is the
# sign-off's, in ps as the timer reports, taken at the worst corner loaded.
# The macros' clock pins have limits of their own and are left as they are.
set clock_slew_limit 60.0
set far_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
    continue
  }
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    dict lappend far_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set clock_relays 0
dict for {net_name pins} $far_pins {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "eco: clock net $net_name has [llength $driver] drivers"
  }
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  set location [list [ord::dbu_to_microns [expr {($sum_x / [llength $pins] + $driver_x) / 2}]] \
    [ord::dbu_to_microns [expr {($sum_y / [llength $pins] + $driver_y) / 2}]]]
  puts [format "eco: %d flop clock pins of %s over %.1f ps of slew (worst %.1f ps), relay at %s" [llength $pins] \
    $net_name $clock_slew_limit [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]] $location]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $pins -location $location \
    -buffer_name eco_clock_relay_$clock_relays -net_name eco_clock_relay_net_$clock_relays
  [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
  incr clock_relays
}
puts "eco: $clock_relays clock relays"

source flow/common/swaps.tcl
threshold_swaps eco

# Swaps keep the layout of a cell and its wires. New or resized cells are
# legalized with every other cell locked, and the level is routed again.
set changed 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr resized
    continue
  }
  set old [[ord::get_db] findMaster [dict get $before $name]]
  set new [$inst getMaster]
  if {[$old getName] ne [$new getName]} {
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      incr resized
    } else {
      incr changed
    }
  }
}
if {[dict size $before] > [llength [$block getInsts]]} {
  error "eco: cells were removed"
}
puts "eco: $changed cells changed flavour, $resized cells new or resized"

if {$resized == 0} {
  # The repair's parasitic updates have removed the wires of every net on a
  # changed cell here. The swaps are therefore made again on a fresh copy of
  # the routed database, which keeps all its wires.
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $input
  set routed_block [[$routed getChip] getBlock]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $before [$inst getName]]} {
      [$routed_block findInst [$inst getName]] swapMaster [$routed findMaster $master]
    }
  }
  set unrouted 0
  foreach net [$routed_block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  if {$unrouted > 0} {
    error "eco: $unrouted signal nets without wires"
  }
  odb::write_db $routed $build/5_3_eco.odb
  report_stage 5_3_eco
} else {
  # legalize the new and resized cells only
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [[[ord::get_db] findMaster [dict get $before $name]] getWidth] == [[$inst getMaster] getWidth]} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # eco_route.tcl routes the level again, in a session of its own.
  global_route -end_incremental -allow_congestion
  write_db $build/5_3_eco_placed.odb
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/5_3_eco_electrical.txt
