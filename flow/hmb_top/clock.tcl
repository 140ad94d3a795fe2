# hmb_top clock trees: core_clk as a scripted H-tree, the tree builder below
# its taps and for ring_clk. Repair follows in clock_repair.tcl.
source flow/hmb_top/setup.tcl
set build $::env(BUILD_DIR)
file mkdir $build/reports
read_db $build/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/hmb_top/libs.tcl
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $repair_dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
source flow/common/reports.tcl
unset_case_analysis [get_ports scan_en]

# H-tree points
# The trunk runs east along the middle channel from the core_clk pin to the
# spine centre. Branches run north and south to the half points, between
# the row points of rows 1 and 2 and of rows 3 and 4. A row point lies on
# the spine's centre line at the height of its two slices' clock pins.
set clock_net [$block findNet core_clk]
set clock_port [$block findBTerm core_clk]
set port_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set trunk_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set centre_x [expr {[[$block getDieArea] xMax] / 2}]

set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm core_clk]
    if {[$iterm getNet] ne $clock_net} {
      error "clock: [$inst getName]/core_clk is not on core_clk"
    }
    lassign [$iterm getAvgXY] found x y
    lappend slice_pins [list $iterm $y]
  }
}
if {[llength $slice_pins] != 8} {
  error "clock: expected 8 slice clock pins, found [llength $slice_pins]"
}
set slice_pins [lsort -integer -decreasing -index 1 $slice_pins]
set row_y {}
for {set row 0} {$row < 4} {incr row} {
  set pair [lrange $slice_pins [expr {2 * $row}] [expr {2 * $row + 1}]]
  lappend row_y [expr {([lindex $pair 0 1] + [lindex $pair 1 1]) / 2}]
}
set half_y [list [expr {([lindex $row_y 0] + [lindex $row_y 1]) / 2}] [expr {([lindex $row_y 2] + [lindex $row_y 3]) / 2}]]

# H-tree buffers and nets
# A buffer must not share its output net's name: SPEF node names such as
# clock_leaf_1:0 would then read as pins of the buffer, and the tree's wire
# parasitics would be lost.
proc tree_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] ${name}_buffer]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc tree_net {name driver loads} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    if {[$load getNet] ne "NULL"} {
      $load disconnect
    }
    $load connect $net
  }
  return $net
}

# The tree is built of LVT buffers, which take about a tenth off the
# latency that the insertion delay limit leaves to the H-tree and the taps.
set trunk_master BUFx24_ASAP7_75t_L
set row_master BUFx16f_ASAP7_75t_L
set tap_master BUFx12f_ASAP7_75t_L

# A clock gate whose registers lie far apart is split in two, each copy
# taking the registers on its side of the median along the longer axis.
# The tree builder would otherwise clone it itself and leave the clone's
# net without a tree.
set split_span 150
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach load [$gated getITerms] {
    if {[$load isInputSignal]} {
      lassign [$load getAvgXY] found x y
      lappend sinks [list $load $x $y]
    }
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($span_x, $span_y) < $split_span * $dbu} {
    continue
  }
  set axis [expr {$span_x > $span_y ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set kept [lrange $sinks 0 [expr {[llength $sinks] / 2 - 1}]]
  set moved [lrange $sinks [expr {[llength $sinks] / 2}] end]
  set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_split]
  foreach term {CLK ENA SE} {
    [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
  }
  set copy_net [odb::dbNet_create $block [$gated getName]_split]
  $copy_net setSigType CLOCK
  [$copy findITerm GCLK] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach sink $moved {
    lassign $sink load x y
    $load disconnect
    $load connect $copy_net
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $copy setPlacementStatus PLACED
  # The gate itself goes to the centre of the registers it keeps, before
  # the gate trees below are built. The tree builder moves it there all the
  # same: on the sixteenth build's placement u_link_ingress/u_drs_load_gate
  # sat at the row 3 point (158.5, 248.7 um) and the tree builder took it to
  # (180.3, 10.5 um), beside its registers at the south edge, after its
  # gate buffer had been placed at the row point; its clock pin then read
  # 208.4 ps of slew.
  set sum_x 0
  set sum_y 0
  foreach sink $kept {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  $gate setLocation [expr {$sum_x / [llength $kept]}] [expr {$sum_y / [llength $kept]}]
  puts [format "clock: %s split, %d registers over %.0f x %.0f um" [$gate getName] [llength $sinks] \
    [ord::dbu_to_microns $span_x] [ord::dbu_to_microns $span_y]]
}

# Each row point drives a leaf for each of its two slices, the tap of the row's
# registers and the tap of the row's clock gates. A clock gate hangs right
# below the row point rather than among the registers, because the tree
# behind it adds its own latency. Clock gates and registers are taken by
# zone, which reaches halfway to the neighbouring row points, and rows 1
# and 4 take the bands.
#
# A leaf sits beside its slice's pin, so that the row point's wire carries
# the way to both slices. With one leaf for the row at the spine's centre,
# the global router put the west half of its net on M4 and the east half on
# M2 in every row of the thirteenth build, and on the twelfth the east
# slices' pins came 7.6 to 9.0 ps later than the west ones at sign-off.
set leaf_offset [expr {round(3.0 * $dbu)}]
set leaf_master BUFx4f_ASAP7_75t_L
set root [tree_buffer clock_root $trunk_master [expr {round(2.0 * $dbu)}] $trunk_y]
[$root findITerm A] connect $clock_net
set zone_bottoms [list [lindex $half_y 0] $trunk_y [lindex $half_y 1] [[$block getDieArea] yMin]]
set register_loads {{} {} {} {}}
set gate_loads {{} {} {} {}}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || $inst eq $root || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set zone 0
  while {$y < [lindex $zone_bottoms $zone]} {
    incr zone
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lset gate_loads $zone [concat [lindex $gate_loads $zone] [list $iterm]]
  } else {
    lset register_loads $zone [concat [lindex $register_loads $zone] [list $iterm]]
  }
}

set branches {}
set rows {}
set taps {}
set gate_taps {}
set leaves {}
foreach side {north south} half $half_y first_row {0 2} {
  set branch [tree_buffer clock_branch_$side $trunk_master $centre_x $trunk_y]
  lappend branches $branch
  set row_buffers {}
  foreach row [list $first_row [expr {$first_row + 1}]] {
    set y [lindex $row_y $row]
    set number [expr {$row + 1}]
    set row_buffer [tree_buffer clock_row_$number $row_master $centre_x $half]
    lappend row_buffers $row_buffer
    lappend rows $row_buffer
    set tap [tree_buffer clock_tap_$number $tap_master $centre_x $y]
    lappend taps $tap
    set row_loads [list [$tap findITerm A]]
    foreach entry [lrange $slice_pins [expr {2 * $row}] [expr {2 * $row + 1}]] {
      set pin [lindex $entry 0]
      lassign [$pin getAvgXY] found pin_x pin_y
      if {$pin_x < $centre_x} {
        set leaf [tree_buffer clock_leaf_${number}w $leaf_master [expr {$pin_x + $leaf_offset}] $y]
      } else {
        set leaf [tree_buffer clock_leaf_${number}e $leaf_master [expr {$pin_x - $leaf_offset}] $y]
      }
      tree_net [string range [$leaf getName] 0 end-7] $leaf [list $pin]
      lappend leaves $leaf
      lappend row_loads [$leaf findITerm A]
    }
    if {[llength [lindex $gate_loads $row]] > 0} {
      set gate_tap [tree_buffer clock_gate_tap_$number $tap_master $centre_x $y]
      lappend gate_taps $gate_tap
      lappend row_loads [$gate_tap findITerm A]
      tree_net clock_gates_$number $gate_tap [lindex $gate_loads $row]
    }
    tree_net clock_row_$number $row_buffer $row_loads
    tree_net clock_tap_$number $tap [lindex $register_loads $row]
    puts [format "clock: row %d, %d registers and %d clock gates" $number \
      [llength [lindex $register_loads $row]] [llength [lindex $gate_loads $row]]]
  }
  tree_net clock_branch_$side $branch [lmap buffer $row_buffers {$buffer findITerm A}]
}
tree_net clock_trunk $root [lmap buffer $branches {$buffer findITerm A}]
set htree_nets [concat clock_trunk clock_branch_north clock_branch_south \
  [lmap n {1 2 3 4} {set n clock_row_$n}] [lmap leaf $leaves {string range [$leaf getName] 0 end-7}]]
if {[llength [$clock_net getITerms]] != 1} {
  error "clock: core_clk still has [expr {[llength [$clock_net getITerms]] - 1}] loads besides the root"
}

# The H-tree nets get double spacing, and double width on M7. On M6 a
# double width is an even multiple of the minimum, which M6.W.3 forbids on
# a piece shorter than 641 nm, and its joins to single-width pieces bend
# (M6.AUX.3, rect-only): 32 and 8 such places on the tenth build, all on
# short M6 jogs at the spine centre.
create_ndr -name htree -spacing {M6:M7 *2} -width {M7 *2}
foreach name $htree_nets {
  assign_ndr -ndr htree -net $name
}

# The H-tree buffers are legalized before the tree builder runs, and stay
# where they land.
detailed_placement
foreach inst [concat $root $branches $rows $leaves $taps $gate_taps] {
  $inst setPlacementStatus FIRM
}

# Clock gate trees
# Each row's clock gate tap drives one buffer for each cluster of its clock
# gates, at the cluster's centre, and that buffer drives the cluster's gates
# over short wires. Up to four gates within 20 um share a buffer. On the
# sixteenth build's placement the tree builder's trees for these nets
# brought the gates' clock pins to 241.0 to 431.6 ps at the slow corner,
# with a relay on 15 of them for over 90 ps of slew, although most of those
# gates lay within 30 um of their row point. The gates' registers then set
# the balance target (576.4 ps against the slices' 499.6 ps), and the
# slices' registers came out over the insertion delay limit. With these
# buffers the gates' clock pins read 259.5 to 321.0 ps on that placement,
# none over 90 ps of slew, and the latest gate's registers 507.0 ps.
set gate_cluster_span [expr {round(20.0 * $dbu)}]
set gate_cluster_size 4
set gate_buffer_master BUFx12f_ASAP7_75t_L
set gate_buffers {}
foreach gate_tap $gate_taps {
  set tap_net [[$gate_tap findITerm Y] getNet]
  set free {}
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend free [list $iterm $x $y]
    }
  }
  set number 0
  set buffer_loads {}
  while {[llength $free] > 0} {
    lassign [lindex $free 0] seed seed_x seed_y
    set cluster {}
    set rest {}
    foreach entry $free {
      lassign $entry iterm x y
      if {[llength $cluster] < $gate_cluster_size && abs($x - $seed_x) <= $gate_cluster_span && abs($y - $seed_y) <= $gate_cluster_span} {
        lappend cluster $entry
      } else {
        lappend rest $entry
      }
    }
    set free $rest
    set sum_x 0
    set sum_y 0
    foreach entry $cluster {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    set name [$tap_net getName]_$number
    set buffer [tree_buffer $name $gate_buffer_master [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
    tree_net $name $buffer [lmap entry $cluster {lindex $entry 0}]
    puts [format "clock: %s at %.1f %.1f for %s" $name [ord::dbu_to_microns [expr {$sum_x / [llength $cluster]}]] \
      [ord::dbu_to_microns [expr {$sum_y / [llength $cluster]}]] [join [lmap entry $cluster {format "%s (%.1f %.1f)" \
      [[[lindex $entry 0] getInst] getName] [ord::dbu_to_microns [lindex $entry 1]] [ord::dbu_to_microns [lindex $entry 2]]}] ", "]]
    lappend buffer_loads [$buffer findITerm A]
    lappend gate_buffers $buffer
    incr number
  }
  foreach load $buffer_loads {
    $load connect $tap_net
  }
  puts [format "clock: %s drives %d clock gate buffers" [$tap_net getName] $number]
}
detailed_placement
foreach inst $gate_buffers {
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts [format "clock: %s placed at %.1f %.1f" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Trees below the register taps, behind the clock gates and for ring_clk
# With -clk_nets the tree builder leaves the H-tree alone. A net behind a
# clock gate gets a tree only if it is listed. The names go as one plain
# string, because the tree builder splits at spaces and would keep the
# braces that a Tcl list puts around escaped names.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gated_nets [lmap inst $gates {[[$inst findITerm GCLK] getNet] getName}]
set_wire_rc -clock -layer M6
set tree_options {-root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
  -sink_clustering_enable -dont_use_dummy_load}
set tap_nets {}
foreach net [$block getNets] {
  if {[string match clock_tap_* [$net getName]]} {
    lappend tap_nets [$net getName]
  }
}
clock_tree_synthesis {*}$tree_options -clk_nets [join [concat $tap_nets $gated_nets ring_clk]]

# A clock gate that the tree builder cloned all the same has a net without
# a tree, and a second tree builder run in one session fails (CTS-0065).
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $gates $inst] < 0} {
    error "clock: the tree builder cloned [$inst getName]; lower split_span"
  }
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A register that placement took far from its leaf buffer gets a buffer
# half-way along the wire. On the tenth build the core reset synchronizer's
# first stage sat beside the west reset pin, 116 um from its leaf buffer,
# with 148 ps of clock slew here at the slow corner and 139.3 ps at sign-off
# (typical corner, routed) against 60 ps. The next worst register read
# 57 ps here, and two clock gates 68 and 77 ps, which passed at sign-off.
# The slices' ring_clk pins are treated alike: on the eleventh build one
# buffer of the ring_clk tree drove four slice pins over about 240 um of
# wire, and the pins read 284.5 to 359.8 ps of slew at sign-off (slow
# corner, routed) against 250 ps.
proc relay_far_pins {limit pins} {
  set relays 0
  foreach pin $pins {
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getLocation] driver_x driver_y
    set location [list [ord::dbu_to_microns [expr {($x + $driver_x) / 2}]] [ord::dbu_to_microns [expr {($y + $driver_y) / 2}]]]
    puts [format "clock: %s at %.1f ps of slew, buffer at %s" [get_full_name $pin] [get_property $pin slew_max] $location]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location $location \
      -buffer_name clock_relay_$::far_serial -net_name clock_relay_net_$::far_serial
    [$iterm getNet] setSigType CLOCK
    incr ::far_serial
    incr relays
  }
  if {$relays > 0} {
    detailed_placement
    estimate_parasitics -placement
  }
}

set far_serial 0
relay_far_pins 90 [concat [get_pins -hierarchical */CLK] [get_pins u_slice_*/ring_clk]]

# Balance
# The slices' registers see the H-tree down to the slice pin and then the
# slice's own tree, whose mean latency at its flops comes with the slice's
# views. Each register tap, each clock gate and the four leaves together are
# delayed by a chain of buffers until the mean arrival at their registers
# meets the latest of them. Each pass adds no more than the estimate says is
# missing, and later passes correct the estimate, so that no group passes
# the latest.
set summary_file $slice_views/hmb_slice_ss_clock.txt
set summary [open $summary_file]
set summary_text [read $summary]
close $summary
if {[info exists ::env(SLICE_CLOCK_LATENCY)]} {
  set slice_latency $::env(SLICE_CLOCK_LATENCY)
  puts "clock: slice latency $slice_latency ps, set for this run"
} else {
  if {![regexp -line {^core_clk registers \d+ mean ([0-9.]+) } $summary_text -> slice_latency]} {
    error "clock: no core_clk mean arrival in $summary_file"
  }
  puts "clock: slice latency $slice_latency ps, the mean of the slice's flops in $summary_file"
}

# registers below a clock net, through buffers and not through clock gates
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      set sinks [concat $sinks [clock_sinks [[$inst findITerm Y] getNet]]]
    } elseif {![string match ICG* [$master getName]]} {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

# delay buffers ahead of a clock pin, in signal order
proc delay_chain {inst} {
  set chain {}
  set net [[$inst findITerm [clock_input $inst]] getNet]
  while {true} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clock_delay_* [$driver getName]]} {
      return $chain
    }
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
}

proc clock_input {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

# A chain goes ahead of the clock pin of a tap, a leaf or a clock gate, so
# that the strong tree buffer still drives the wire behind it.
proc add_delay {inst count} {
  lassign [$inst getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell $::delay_master -load_pins [get_pins [$inst getName]/[clock_input $inst]] \
      -location $location -buffer_name clock_delay_[incr ::delay_buffers]
  }
}

set slice_clock_pins [lmap entry $slice_pins {get_pins [[[lindex $entry 0] getInst] getName]/core_clk}]
set groups {}
foreach tap $taps {
  dict set groups $tap [clock_sinks [[$tap findITerm Y] getNet]]
}
foreach iterm [concat {*}$gate_loads] {
  set gate [$iterm getInst]
  dict set groups $gate [clock_sinks [[$gate findITerm GCLK] getNet]]
}
set delay_master BUFx4_ASAP7_75t_R
set delay_buffers 0
set chain_delay 35.0
for {set pass 1} {$pass <= 6} {incr pass} {
  set slice_mean [expr {[mean_arrival $slice_clock_pins] + $slice_latency}]
  set means [dict map {inst pins} $groups {mean_arrival $pins}]
  set target [tcl::mathfunc::max $slice_mean {*}[dict values $means]]
  set added 0
  dict for {inst mean} $means {
    set count [expr {int(floor(($target - $mean) / $chain_delay))}]
    add_delay $inst $count
    incr added [expr {max(0, $count)}]
  }
  set count [expr {int(floor(($target - $slice_mean) / $chain_delay))}]
  foreach leaf $leaves {
    add_delay $leaf $count
  }
  incr added [expr {[llength $leaves] * max(0, $count)}]
  puts [format "clock: pass %d, target %.1f ps, slices %.1f ps, %d buffers added" $pass $target $slice_mean $added]
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set delays {}
  foreach inst [concat [dict keys $groups] $leaves] {
    set chain [delay_chain $inst]
    if {[llength $chain] > 0} {
      set first [get_property [get_pins [[lindex $chain 0] getName]/A] arrival_max_rise]
      set last [get_property [get_pins [$inst getName]/[clock_input $inst]] arrival_max_rise]
      lappend delays [expr {($last - $first) / [llength $chain]}]
    }
  }
  if {[llength $delays] > 0} {
    set chain_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }
}

# Trim. The passes add whole stages, so they can leave a group or the
# slices up to one stage (about 35 ps) under the target. On the eleventh
# build's placement the passes left the slices 23.9 ps under the target,
# and on a trial with the slice flops' mean latency three clock gates 29 to
# 34 ps under it, with the die's earliest registers behind them. Each group,
# and the slices, more than half a BUFx2 stage under the target take one
# BUFx2. A BUFx2 stage added 27.4 ps there.
set trim_delay 27.4
set delay_master BUFx2_ASAP7_75t_R
set slice_mean [expr {[mean_arrival $slice_clock_pins] + $slice_latency}]
set means [dict map {inst pins} $groups {mean_arrival $pins}]
set target [tcl::mathfunc::max $slice_mean {*}[dict values $means]]
set trimmed {}
dict for {inst mean} $means {
  if {$target - $mean > $trim_delay / 2} {
    add_delay $inst 1
    lappend trimmed $inst
  }
}
if {$target - $slice_mean > $trim_delay / 2} {
  foreach leaf $leaves {
    add_delay $leaf 1
  }
  lappend trimmed slices
}
if {[llength $trimmed] > 0} {
  detailed_placement
  estimate_parasitics -placement
}
puts [format "clock: trim, target %.1f ps, %d groups given a BUFx2, slices %.1f ps before and %.1f ps after" $target \
  [llength $trimmed] $slice_mean [expr {[mean_arrival $slice_clock_pins] + $slice_latency}]]


# ring_clk balance
# The slices' ring registers lie in a tight group about 60 ps behind their
# ring_clk pins, while the top's ring registers hang off the tree builder's
# tree and its relays. On the twelfth build the spread over all of them was
# 150.2 ps at sign-off, from a ring register in slice 4 to the ring reset
# synchronizer. The top's ring registers far from their buffers get their
# relay first. Then each group, a slice pin or the top's registers on one
# clock net, is delayed by BUFx4 and BUFx2 stages until its mean arrival
# meets the latest group's.
if {![regexp -line {^ring_clk registers \d+ mean ([0-9.]+) } $summary_text -> slice_ring_latency]} {
  error "clock: no ring_clk mean arrival in $summary_file"
}
set ring_registers {}
foreach pin [all_registers -clock ring_clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "hmb_slice"} {
    lappend ring_registers $pin
  }
}
relay_far_pins 45 $ring_registers

proc ring_groups {} {
  set groups {}
  foreach pin [get_pins u_slice_*/ring_clk] {
    dict set groups [get_full_name $pin] [list $pin]
  }
  foreach pin $::ring_registers {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend groups [$net getName] $pin
  }
  return $groups
}

proc ring_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "hmb_slice"} {
      set arrival [expr {$arrival + $::slice_ring_latency}]
    }
    set total [expr {$total + $arrival}]
  }
  return [expr {$total / [llength $pins]}]
}

proc ring_delay {pins master count} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $pins]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $pins]}]]]
  for {set k 0} {$k < $count} {incr k} {
    set name clock_ring_delay_[incr ::ring_delays]
    insert_buffer -buffer_cell $master -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
  }
}

set ring_delays 0
foreach {master stage} {BUFx4_ASAP7_75t_R 35.0 BUFx4_ASAP7_75t_R 35.0 BUFx2_ASAP7_75t_R 27.4} {
  set ring_set [ring_groups]
  set means [dict map {name pins} $ring_set {ring_mean $pins}]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  set added 0
  dict for {name mean} $means {
    set count [expr {$master eq "BUFx2_ASAP7_75t_R" ? ($target - $mean > $stage / 2 ? 1 : 0) : int(floor(($target - $mean) / $stage))}]
    if {$count > 0} {
      ring_delay [dict get $ring_set $name] $master $count
      incr added $count
    }
  }
  puts [format "clock: ring balance, %d groups from %.1f to %.1f ps, %d %s added" [dict size $ring_set] $earliest $target $added $master]
  if {$added > 0} {
    detailed_placement
    estimate_parasitics -placement
  }
}
set means [dict map {name pins} [ring_groups] {ring_mean $pins}]
puts [format "clock: ring groups after the balance from %.1f to %.1f ps" [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]

# The balance puts delay buffers ahead of clock gates, and on a trial one
# such gate's clock pin read 97.0 ps of slew here. The eleventh build's ring
# reset synchronizer, at 55.2 ps here on that trial, read 66.1 ps at sign-off
# (typical corner, routed) against 60 ps. So after the balance every clock
# register clock pin over 45 ps here gets a relay too.
relay_far_pins 45 [get_pins -hierarchical */CLK]

# Clock figures at the slow corner
set report [open $build/reports/4_cts_clock.txt w]
set arrivals [lmap pin $slice_clock_pins {get_property $pin arrival_max_rise}]
puts $report [format "slice clock pins: min %.1f ps, max %.1f ps, spread %.1f ps, %d delay buffers on each leaf" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [llength [delay_chain [lindex $leaves 0]]]]
foreach pin $slice_clock_pins arrival $arrivals {
  puts $report [format "  %-20s %.1f ps" [get_full_name $pin] $arrival]
}
puts $report [format "slice latency %.1f ps, mean arrival at the slices' registers %.1f ps" $slice_latency \
  [expr {[mean_arrival $slice_clock_pins] + $slice_latency}]]
set all_arrivals {}
dict for {inst pins} $groups {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  set all_arrivals [concat $all_arrivals $values]
  puts $report [format "%-48s %5d registers, mean %.1f ps, min %.1f ps, max %.1f ps" [$inst getName] \
    [llength $values] [mean_arrival $pins] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts $report [format "top registers: min %.1f ps, max %.1f ps" [tcl::mathfunc::min {*}$all_arrivals] [tcl::mathfunc::max {*}$all_arrivals]]
puts $report [format "insertion delay: top registers %.1f ps, slice registers about %.1f ps (pin and view)" \
  [tcl::mathfunc::max {*}$all_arrivals] [expr {[tcl::mathfunc::max {*}$arrivals] + $slice_latency}]]
puts $report [format "delay buffers: %d" $delay_buffers]
foreach pin [get_pins u_slice_*/ring_clk] {
  puts $report [format "%-20s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $report
puts [exec cat $build/reports/4_cts_clock.txt]
write_db $build/4_1_tree.odb
