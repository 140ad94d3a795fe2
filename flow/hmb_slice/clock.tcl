# hmb_slice clock trees, register file taps, then setup and hold repair with
# propagated clocks at the slow and fast corners

source flow/hmb_slice/setup.tcl
set build $::env(BUILD_DIR)
set corners {SS FF}
set input $build/3_place.odb
source flow/common/open.tcl
source flow/common/reports.tcl
source flow/common/clock_report.tcl
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M4 and M5 (20 and 19 ohm/um), so it is estimated on M5.
set_wire_rc -clock -layer M5

# Register files off the tree
# The tree builder puts every sink that is not a flop on a tree of its own
# and pads the flops' tree to match its latency. With the register files
# there, they ended up 345 ps after the earliest flops. We take their clock
# pins off core_clk here and tap them from the flops' tree once it is built.
set macro_clock_pins {rclk wclk}
set block [ord::get_db_block]
set macro_insts [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set clock_net [$block findNet core_clk]
foreach inst $macro_insts {
  foreach term $macro_clock_pins {
    set iterm [$inst findITerm $term]
    if {[$iterm getNet] ne $clock_net} {
      error "clock: [$inst getName]/$term is not on core_clk"
    }
    $iterm disconnect
  }
}

# core_clk and ring_clk trees
# The tree uses SLVT buffers. With RVT ones the routed tree reached 401 ps,
# and with LVT ones the die's insertion delay was 626.8 ps at SS on the first
# routed top, against 590 ps. SLVT took the flops from 256 to 305 ps down to
# 224 to 264 ps on the same placement.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -dont_use_dummy_load

# Long leaves
# The registers of one pending entry are spread over the slice, and the tree
# builder gave some leaves of their gated clocks five flops up to 100 um
# apart. One such leaf routed to 61.6 ps of slew at TT, over the 60 ps clock
# limit. The sinks of every leaf that spans more than $leaf_span um are
# halved across their longer side until each group spans less. The leaf's
# buffer moves to the centre of the first group, and a copy of it, fed from
# the same net, drives each other group from its centre, so every sink keeps
# the same number of stages.
proc sink_span {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list [expr {$width + $height}] [expr {$width >= $height ? 1 : 2}]]
}

proc split_sinks {sinks limit} {
  lassign [sink_span $sinks] span axis
  if {[llength $sinks] < 2 || $span <= $limit} {
    return [list $sinks]
  }
  set order [lsort -integer -index $axis $sinks]
  set half [expr {[llength $order] / 2}]
  return [concat [split_sinks [lrange $order 0 [expr {$half - 1}]] $limit] [split_sinks [lrange $order $half end] $limit]]
}

set leaf_span 50
set dbu [$block getDbUnitsPerMicron]
set clone_count 0
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set masters [lmap iterm $sinks {[[$iterm getInst] getMaster] getName}]
  if {[llength $sinks] < 2 || [llength [lsearch -all -not -glob $masters *DF*]]} {
    continue
  }
  set groups [split_sinks [lmap iterm $sinks {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}] [expr {$leaf_span * $dbu}]]
  if {[llength $groups] == 1} {
    continue
  }
  set buffer [$driver getInst]
  set input_net [[$buffer findITerm A] getNet]
  foreach group $groups {
    set center_x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set center_y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    if {$group eq [lindex $groups 0]} {
      $buffer setLocation $center_x $center_y
      continue
    }
    set clone [odb::dbInst_create $block [$buffer getMaster] leaf_clone_$clone_count]
    $clone setLocation $center_x $center_y
    $clone setPlacementStatus PLACED
    [$clone findITerm A] connect $input_net
    set clone_net [odb::dbNet_create $block leaf_clone_net_$clone_count]
    $clone_net setSigType CLOCK
    [$clone findITerm Y] connect $clone_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    incr clone_count
  }
  puts [format "clock: %s spans %.1f um, %d sinks in %d groups" [$net getName] \
    [expr {[lindex [sink_span [lmap iterm $sinks {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]] 0] / double($dbu)}] \
    [llength $sinks] [llength $groups]]
  incr split_count
}
puts "clock: $split_count long leaves split, $clone_count buffers added"
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register file taps
# The register files get a branch of their own: a BUFx12 below the middle of
# the macro row drives one BUFx12 below the clock pins of each register file.
# The branch hangs on the ungated core_clk tree net whose arrival puts the
# pins $macro_lead ps ahead of the mean flop, which covers most of the 50 ps
# hold time of the register file inputs. One branch loads one tree net only.
# Its delay is measured after each pass and corrects the choice in the next.
proc mean_flop_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $::macros} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

proc macro_pin_arrivals {} {
  set arrivals {}
  foreach net [get_nets macro_clock_*] {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[get_property [get_cells -of_objects $pin] ref_name] in $::macros} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
  }
  return $arrivals
}

set macro_lead 50
set macro_tap_reach 60
set buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set macro_row_x0 [tcl::mathfunc::min {*}[lmap inst $macro_insts {[$inst getBBox] xMin}]]
set macro_row_x1 [tcl::mathfunc::max {*}[lmap inst $macro_insts {[$inst getBBox] xMax}]]
set macro_row_y0 [tcl::mathfunc::min {*}[lmap inst $macro_insts {[$inst getBBox] yMin}]]

set root [odb::dbInst_create $block $buffer macro_clock_root]
set root_x [expr {($macro_row_x0 + $macro_row_x1) / 2}]
set root_y [expr {$macro_row_y0 - round(4.0 * $dbu)}]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
set trunk [odb::dbNet_create $block macro_clock_trunk]
$trunk setSigType CLOCK
[$root findITerm Y] connect $trunk
foreach inst $macro_insts {
  set index [lsearch $macro_insts $inst]
  set pin_box [[$inst findITerm [lindex $macro_clock_pins 0]] getBBox]
  set tap [odb::dbInst_create $block $buffer macro_clock_tap_$index]
  $tap setLocation [expr {[$pin_box xMax] + round(1.0 * $dbu)}] [expr {$macro_row_y0 - round(2.0 * $dbu)}]
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $trunk
  set tap_net [odb::dbNet_create $block macro_clock_$index]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  foreach term $macro_clock_pins {
    [$inst findITerm $term] connect $tap_net
  }
}
global_connect

set tree_drivers {}
foreach inst [$block getInsts] {
  if {[string match {clkbuf_*core_clk*} [$inst getName]] || [string match {delaybuf_*core_clk*} [$inst getName]]} {
    lassign [$inst getLocation] x y
    if {abs($x - $root_x) + abs($y - $root_y) <= $macro_tap_reach * $dbu} {
      lappend tree_drivers $inst
    }
  }
}
if {![llength $tree_drivers]} {
  error "clock: no core_clk tree net within $macro_tap_reach um of the macro row"
}

set target [expr {[mean_flop_arrival] - $macro_lead}]
set branch_delay 150.0
set best {}
foreach pass {1 2 3} {
  set choice ""
  foreach driver $tree_drivers {
    set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
    set error [expr {abs($arrival + $branch_delay - $target)}]
    if {$choice eq "" || $error < $choice_error} {
      set choice $driver
      set choice_error $error
    }
  }
  set input [$root findITerm A]
  $input disconnect
  $input connect [[$choice findITerm Y] getNet]
  estimate_parasitics -placement
  set arrivals [macro_pin_arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set branch_delay [expr {$mean - [get_property [get_pins [$choice getName]/Y] arrival_max_rise]}]
  if {![llength $best] || abs($mean - $target) < abs([lindex $best 1] - $target)} {
    set best [list $choice $mean]
  }
  puts [format "clock: pass %d, register files from %s, %.1f to %.1f ps against %.1f ps" $pass [$choice getName] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
}
set input [$root findITerm A]
$input disconnect
$input connect [[[lindex $best 0] findITerm Y] getNet]
puts "clock: register files from [[lindex $best 0] getName]"
detailed_placement -max_displacement {40 40}
global_connect

# Port budgets now count from the tree's mean arrival, so the constraints
# are read again with the tree in place.
set clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals 4_1_tree

# timing repair
repair_design
repair_timing -setup -setup_margin $place_setup_margin
# Hold repair may use the delay cells, which the platform's *xp* pattern
# bars. One delay cell does the work of three or four buffers on an input
# port, and buffers crowded the corner where t2s_dat enters.
set delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $clock_hold_margin
set_dont_use $delay_cells
global_connect
detailed_placement
check_placement -verbose
write_db $build/4_cts.odb

estimate_parasitics -placement
report_stage 4_cts
report_clock_arrivals 4_cts
report_worst_slack -min -digits 1 >> $build/reports/4_cts.txt
