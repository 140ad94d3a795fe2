# hmb_top ECO round on the routed database, first part, on extracted
# parasitics at the slow and the fast corner in one session ($CORNERS):
# slew and capacitance repair to 20% under the limit, then setup and hold
# repair with margins of 20 and 3 ps. Since the second part routes every
# net again, the margins cover the drift of a new route: on the eleventh
# build the repair left setup at +9.1 ps and the re-routed top read -27.0 ps
# at sign-off, and 11 data pins came out over the slew limit by up to 58.7
# ps.
# Only the new and resized cells are legalized and the wires of the nets on
# them are removed. The second part (eco_route.tcl) connects those nets
# again, in a session of its own, so that a stopped router can start again
# from this stage's database.
source flow/hmb_top/setup.tcl
set build $::env(BUILD_DIR)
file mkdir $build/reports
read_db $build/5_route.odb
set block [ord::get_db_block]

source flow/hmb_top/libs.tcl
set ::clock_tree_built 1

# Hold between the two clocks. The functional constraints have no hold
# check between core_clk and ring_clk, which are asynchronous there. In
# scan shift the tester drives both from one source, and the shift mode
# times each crossing with the same zero-cycle hold relation and the same
# uncertainty and derates as a path within one clock. On the eleventh build
# the request synchronizer of the ring stop missed hold by 14.2 ps at the
# fast corner in shift mode alone. The ECO reads the functional constraints
# without those two hold exceptions, so that its hold repair covers the
# crossings as shift mode times them; setup across the clocks keeps its
# bound of one core_clk period.
set sdc_in [open $sdc_file]
set sdc_text [read $sdc_in]
close $sdc_in
set crossing_pattern {(?n)^set_false_path -hold -from \[get_clocks (core|ring)_clk\] -to \[get_clocks (core|ring)_clk\]$}
set removed [regsub -all $crossing_pattern $sdc_text "" sdc_text]
if {$removed != 2} {
  error "eco: $removed hold exceptions between the clocks found in $sdc_file, not 2"
}
set eco_sdc $build/5_3_eco.sdc
set sdc_out [open $eco_sdc w]
puts -nonewline $sdc_out $sdc_text
close $sdc_out
read_sdc $eco_sdc
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_dont_use $repair_dont_use
set_propagated_clock [all_clocks]
source flow/common/reports.tcl

# extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_3_eco_before.spef
foreach corner $corners {
  read_spef -corner $corner $build/5_3_eco_before.spef
}

proc eco_summary {stage} {
  global build
  set file [open $build/reports/${stage}_summary.txt w]
  foreach corner $::corners {
    puts $file [format "%s setup wns %.1f ps, hold wns %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  }
  sta::with_output_to_variable slews {
    report_check_types -max_slew -max_capacitance -violators
  }
  puts $file "slew and capacitance violators: [llength [regexp -all -inline {\(VIOLATED\)} $slews]]"
  close $file
  puts [exec cat $build/reports/${stage}_summary.txt]
}
eco_summary 5_3_eco_before

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The repairs re-estimate the nets that they change from the global router,
# which is started on the routed database.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M6-M7
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
global_route -start_incremental -allow_congestion

repair_design -slew_margin 20
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 3

# repair_timing -hold stops with endpoints below its margin (RSZ-0064): on
# the tenth build's clock-tree database it left u_relay_rows_3_4's
# response_word_n[156] SI at -33.4 ps at FF after one buffer, though the
# path has 800 ps of setup slack. Each endpoint still below the margin gets
# a chain of BUFx2 ahead of its pin, one for each 12 ps missing (a BUFx2
# gives 12 to 15 ps at FF), where its setup slack allows 45 ps a buffer.
# On that database with placement parasitics, one round put 421 buffers
# ahead of 402 endpoints and left none below 0 ps.
set hold_margin 3
set hold_cell BUFx2_ASAP7_75t_R
set hold_serial 0
for {set round 1} {$round <= 3} {incr round} {
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 20000 -endpoint_path_count 1] {
    lappend misses [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
  }
  set inserted 0
  set skipped {}
  foreach miss $misses {
    lassign $miss name slack
    set pin [get_pins -quiet $name]
    set count [expr {min(6, int(ceil(($hold_margin - $slack) / 12.0)))}]
    if {$pin eq "" || [get_property $pin slack_max] < $count * 45 + 20} {
      lappend skipped $name
      continue
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $hold_cell -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_$hold_serial -net_name eco_hold_net_$hold_serial
      incr hold_serial
      incr inserted
    }
  }
  puts "eco: hold round $round, [llength $misses] endpoints below $hold_margin ps, $inserted buffers,\
    [llength $skipped] left ([join [lrange $skipped 0 4] {, }])"
  if {$inserted == 0} {
    break
  }
}
eco_summary 5_3_eco_repaired

# Cells that kept their master are locked while the new and resized ones are
# legalized, so that nothing else moves.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The router keeps old wires on nets whose pins changed or moved, so those
# are cleared.
set cleared 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
}
puts "eco: $changed cells new, resized or moved, [expr {[llength [$block getInsts]] - [dict size $before]}] more cells, $cleared nets cleared"
global_route -end_incremental -allow_congestion
write_db $build/5_3_eco_placed.odb

