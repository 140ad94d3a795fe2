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
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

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

# The repair reads the link and fabric ports with 40 ps more of external
# delay than the constraints give. Their nets are the longest of the top,
# and the placement estimate of a net that the repair makes is furthest
# from its route there. On the seventeenth build about 30 port paths lay
# under 100 ps of slack, so the margin costs little. (That build's repair
# estimated its own nets with no wire, and the input m2s_req_ready into
# the M2S Req port stage then read at least 92 ps less at sign-off than
# in the repair; the margin is a choice, not that figure.)
set port_margin 40
set port_pattern {(?n)^(set_(?:input|output)_delay \{\*\}\$core -max )(\d+)( \$(?:fabric|link)_(?:inputs|outputs))$}
set repair_text $sdc_text
set widened 0
foreach {line head delay tail} [regexp -all -inline $port_pattern $sdc_text] {
  set repair_text [string map [list $line "$head[expr {$delay + $port_margin}]$tail"] $repair_text]
  incr widened
}
if {$widened != 4} {
  error "eco: $widened maximum port delays of the fabric and link ports found in $sdc_file, not 4"
}
set repair_sdc $build/5_3_eco_repair.sdc
set sdc_out [open $repair_sdc w]
puts -nonewline $sdc_out $repair_text
close $sdc_out
source $platform_dir/setRC.tcl
set_dont_use $repair_dont_use

# The global router follows the nets that the repairs make or change, for
# the guides of the ECO route. It is started ahead of the estimates below:
# started after them, repair_design stops (EST-0104).
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M6-M7
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
global_route -start_incremental -allow_congestion

# Synchronizer first stages beside their second stage
# Placement put the first stage of the core reset synchronizer beside its
# reset pin on the west edge, 70 um from its second stage, and the clock
# reached it through two relay buffers of the tree: on the seventeenth
# build its clock pin was the latest of the die at 567.2 ps (SS), 24 ps
# after the next, and set the core_clk skew. A first stage more than 20 um
# from its second stage (the register that its output reaches through at
# most one inverter) moves beside it and takes its clock net. The relay
# buffers that then drive nothing go. This is done ahead of the extraction,
# and the moved cell's nets lose their wires, so that they are timed on
# placement estimates; the repair below sees the longer reset and scan
# wires. (Made after the parasitics were read, the edit left repair_design
# stopping on EST-0104.)
set sync_moves 0
foreach inst [$block getInsts] {
  if {![string match *first_stage* [$inst getName]]} {
    continue
  }
  set second ""
  foreach load [[[$inst findITerm QN] getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set load_inst [$load getInst]
    if {[[$load getMTerm] getName] eq "D"} {
      set second $load_inst
    } elseif {[string match INV* [[$load_inst getMaster] getName]]} {
      foreach next [[[$load_inst findITerm Y] getNet] getITerms] {
        if {[$next isInputSignal] && [[$next getMTerm] getName] eq "D"} {
          set second [$next getInst]
        }
      }
    }
  }
  if {$second eq ""} {
    error "eco: no second stage found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  lassign [$second getLocation] second_x second_y
  set distance [expr {abs($x - $second_x) + abs($y - $second_y)}]
  if {$distance <= 20 * [$block getDbUnitsPerMicron]} {
    continue
  }
  set old_clock [[$inst findITerm CLK] getNet]
  set new_clock [[$second findITerm CLK] getNet]
  $inst setLocation [expr {$second_x - [[$inst getMaster] getWidth]}] $second_y
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $new_clock
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set removed {}
  set net $old_clock
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_relay_* [[$driver getInst] getName]]} {
      break
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set relay [$driver getInst]
    set input [[$relay findITerm A] getNet]
    lappend removed [$relay getName]
    odb::dbInst_destroy $relay
    odb::dbNet_destroy $net
    set net $input
  }
  puts [format "eco: %s moved %.1f um to %s, clocked by %s, relays removed: %s" [$inst getName] \
    [ord::dbu_to_microns $distance] [$second getName] [$new_clock getName] $removed]
  incr sync_moves
}
puts "eco: $sync_moves synchronizer first stages moved"

# Extracted parasitics, read for each corner, over placement estimates of
# every net: the repairs estimate the nets that they make or change from
# placement, and the other nets keep their extracted parasitics. Without
# the estimates, the repairs timed their own nets with no wire at all
# (EST-0027): on the seventeenth build a BUFx2 that repair_design put 23 um
# from the pin m2s_req_ready drove 130 um of wire that the repair did not
# see, at 143 ps of slew after the new route.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_3_eco_before.spef
foreach corner $corners {
  read_spef -corner $corner $build/5_3_eco_before.spef
}

# The constraints are read once the parasitics are in, since the port
# delays count from the register nearest the mean clock arrival. Read
# before them, they chose a register whose arrival with them lay 19.3 ps
# after the one that sign-off chose on the seventeenth build.
read_sdc $repair_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source flow/common/reports.tcl
foreach {name pin} [array get ::clock_arrival::chosen] {
  puts [format "eco: port delays of %s count from %s at %.1f ps" [lindex [split $name ,] 0] [get_full_name $pin] \
    [get_property $pin arrival_max_rise]]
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

# Slice output hold budgets
# The slices are signed off with 10 ps of hold budget on their outputs
# (the -min output delay of their constraints), counted from the mean
# clock arrival at their registers. The top's part, that mean plus the hold
# uncertainty less the earliest required time at the output pin, must be
# at least the budget at FF in each of the eight positions. The flat check
# read -30.1 ps at worst on the seventeenth build, with 7 positions short.
# Here it is read at FF with the clock derates at 1, as the flat check does,
# and the mean as the arrival at the slice's clock pin plus the slices' mean
# clock latency behind it, 138.5 ps at FF: the flat check's figures less
# those of this reading on the seventeenth build, which agreed within 2 ps
# in all eight positions. With the derates at 1 a clock pin's earliest
# arrival over the two corners is its arrival at FF. On that build 1,109
# pins were short of the budget, and a buffer or more for each would have
# brought the hold buffers near their limit of 8% of the cell area. So a
# position where at most 40 pins miss the budget is brought to it, with
# 4 ps for the new route, and every other pin to -8 ps.
# Each short pin gets a chain of BUFx2 ahead of its loads, one for each
# 12 ps missing, where the loads' setup slack allows 45 ps a buffer.
set slice_mean_latency_ff 138.5
set budget_hold [expr {10 + 4}]
set budget_floor -8
set budget_few 40
set_timing_derate -clock -early 1.0
set_timing_derate -clock -late 1.0
sta::find_requireds
set budget_parts {}
foreach clock_pin [get_pins u_slice_*/core_clk] {
  set slice [get_name [get_cells -of_objects $clock_pin]]
  set mean [expr {[get_property $clock_pin arrival_min_rise] + $slice_mean_latency_ff}]
  foreach pin [get_pins -quiet $slice/s2t_*] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set required ""
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_min_$edge]
      set slack [get_property $pin slack_min_$edge]
      if {[string is double -strict $arrival] && [string is double -strict $slack] && abs($slack) < 1e6} {
        set value [expr {$arrival - $slack}]
        if {$required eq "" || $value > $required} {
          set required $value
        }
      }
    }
    if {$required eq ""} {
      error "eco: no hold requirement at [get_full_name $pin]"
    }
    dict lappend budget_parts $slice [list $pin [expr {$mean + 8 - $required}]]
  }
}
set_timing_derate -clock -early 0.95
set_timing_derate -clock -late 1.05
set budget_buffers 0
set budget_pins 0
set budget_skipped {}
dict for {slice parts} $budget_parts {
  set misses 0
  foreach entry $parts {
    if {[lindex $entry 1] < 10} {
      incr misses
    }
  }
  set target [expr {$misses <= $budget_few ? $budget_hold : $budget_floor}]
  set worst [tcl::mathfunc::min {*}[lmap entry $parts {lindex $entry 1}]]
  puts [format "eco: %s output hold budget, %d of %d pins under 10 ps, worst %.1f ps, target %d ps" $slice $misses [llength $parts] $worst $target]
  foreach entry $parts {
    lassign $entry pin part
    if {$part >= $target} {
      continue
    }
    set count [expr {int(ceil(($target - $part) / 12.0))}]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    set setup ""
    foreach load $loads {
      set value [get_property $load slack_max]
      if {$setup eq "" || $value < $setup} {
        set setup $value
      }
    }
    if {![llength $loads] || $setup < $count * 45 + 20} {
      lappend budget_skipped [get_full_name $pin]
      continue
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $hold_cell -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_$hold_serial -net_name eco_hold_net_$hold_serial
      incr hold_serial
      incr budget_buffers
    }
    incr budget_pins
  }
}
puts "eco: output hold budgets, $budget_buffers buffers ahead of $budget_pins slice pins,\
  [llength $budget_skipped] left for setup ([join [lrange $budget_skipped 0 4] {, }])"

eco_summary 5_3_eco_repaired

# Cells that kept their master and place are locked while the new, resized
# and moved ones are legalized, so that nothing else moves.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
set unlegalized {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    dict set unlegalized [$inst getName] [$inst getLocation]
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
# The repair timed its cells where it put them. Those that legalization
# took more than 10 um away are listed.
set displaced {}
dict for {name location} $unlegalized {
  lassign $location x y
  lassign [[$block findInst $name] getLocation] new_x new_y
  set distance [ord::dbu_to_microns [expr {abs($new_x - $x) + abs($new_y - $y)}]]
  if {$distance > 10} {
    lappend displaced [list $name $distance]
  }
}
set displaced [lsort -real -decreasing -index 1 $displaced]
puts "eco: [llength $displaced] of [dict size $unlegalized] cells moved over 10 um by legalization"
foreach entry [lrange $displaced 0 19] {
  puts [format "eco:   %-60s %6.1f um" {*}$entry]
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

