# Scan chain stitching by location, sourced on a placed block after global
# placement and before detailed placement

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set report_file [expr {[info exists ::env(SCAN_REPORT)] ? $::env(SCAN_REPORT) : "$::env(BUILD_DIR)/reports/scan_chains.txt"}]

# Clock root of a clock pin, through buffers and clock gates. An inverter
# on the way would need a segment of its own, so it stops the script.
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      error "scan: clock net [$net getName] passes the inverter [$inst getName]"
    }
    set input NULL
    foreach name {CLK A} {
      set input [$inst findITerm $name]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Source of a net through buffers: a port name, or the driving instance
proc scan_net_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [list port [$term getName] $net]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list none "" $net]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [list inst $inst $net]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none "" $net]
}

# Serpentine order: strips of whole rows, alternately west to east and east
# to west. The strip height follows the mean spacing of the flops.
proc scan_serpentine {flops strip} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {int($y / $strip)}]
    lappend keyed [list $flop $band [expr {$band % 2 ? -$x : $x}]]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
}

# Move a synchronizer's first stage away from the end of a segment. Its
# output may feed only the second stage, and a lockup latch or a port
# behind it fails the crossings check.
proc scan_safe_tail {flops} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $flops $index] getName]]} {
      set tail [lindex $flops $index]
      return [concat [lreplace $flops $index $index] [list $tail]]
    }
  }
  error "scan: a segment holds only synchronizer first stages"
}

# scan flops, clock gates and flops without scan
set flops {core_clk {} ring_clk {}}
set clock_gates {}
set left_out {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL" && [$master findMTerm CLK] ne "NULL"} {
    set clock_net [[$inst findITerm CLK] getNet]
    set root [expr {$clock_net eq "NULL" ? "" : [scan_clock_root $clock_net]}]
    if {![dict exists $flops $root]} {
      error "scan: [$inst getName] is clocked from '$root', not from core_clk or ring_clk"
    }
    dict lappend flops $root $inst
  } elseif {[string match ICG* [$master getName]]} {
    lappend clock_gates $inst
  } elseif {[$master findMTerm CLK] ne "NULL" && ![string match DLL* [$master getName]]} {
    lappend left_out [$inst getName]
  }
}
if {[llength $left_out]} {
  error "scan: [llength $left_out] clocked cells have no scan input, for example [lindex $left_out 0]"
}

# Scan enable on every flop and on the test enable of every clock gate
foreach inst [concat {*}[dict values $flops] $clock_gates] {
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [lrange [scan_net_source $net] 0 1] ne {port scan_en}} {
    error "scan: [$inst getName]/SE is not driven from scan_en"
  }
}

# Strip height from the area that the flops cover, counted in 10 um bins
set flop_count [llength [concat {*}[dict values $flops]]]
set bin 10.0
set bins {}
foreach inst [concat {*}[dict values $flops]] {
  lassign [$inst getLocation] x y
  dict set bins [expr {int([ord::dbu_to_microns $x] / $bin)}],[expr {int([ord::dbu_to_microns $y] / $bin)}] 1
}
set spacing [expr {sqrt([dict size $bins] * $bin * $bin / $flop_count)}]
set strip_rows [expr {max(1, round(1.7 * $spacing / $row_height))}]
set strip [ord::microns_to_dbu [expr {$strip_rows * $row_height}]]

# Chain lengths
# The ring flops form one segment at the end of the last chain, so that
# chain gets fewer core flops.
set core [scan_serpentine [dict get $flops core_clk] $strip]
set ring [scan_serpentine [dict get $flops ring_clk] $strip]
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set start 0
set segments {}
for {set k 0} {$k < $chain_count} {incr k} {
  set length [expr {$base + ($k < $extra ? 1 : 0)}]
  if {$k == $chain_count - 1} {
    set chain_segments [list core_clk [scan_safe_tail [lrange $core $start end]]]
    if {[llength $ring]} {
      lappend chain_segments ring_clk [scan_safe_tail $ring]
    }
  } else {
    set chain_segments [list core_clk [scan_safe_tail [lrange $core $start [expr {$start + $length - 1}]]]]
    incr start $length
  }
  dict set segments $k $chain_segments
}

# Chain ends
# At the top, chain k runs through the slices in the order of the RTL, and
# the top's own segment goes between the last slice's scan output, found
# through the buffers on the pin's net, and the scan_out pin. The slices'
# scan inputs then keep their nets from the RTL, which equivalence checking
# compares. In a block the chain ends at its own pins, whose outputs were
# tied low until now.
foreach k [dict keys $segments] {
  set join NULL
  set out_net [[$block findBTerm "scan_out\[$k\]"] getNet]
  lassign [scan_net_source $out_net] kind source source_net
  if {$kind eq "inst" && [[$source getMaster] isBlock]} {
    set join [$source findITerm "scan_out\[$k\]"]
    if {$join eq "NULL" || [$join getNet] ne $source_net} {
      error "scan: scan_out\[$k\] is driven by [$source getName], not by its scan_out\[$k\]"
    }
  }
  if {$join ne "NULL"} {
    set tail_net [$join getNet]
    $join disconnect
    set head_net [odb::dbNet_create $block scan_join_$k]
    $join connect $head_net
    dict set ends $k [list $head_net $tail_net "scan_out\[$k\] after [[$join getInst] getName]"]
  } else {
    set head_net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set tail_net [[$block findBTerm "scan_out\[$k\]"] getNet]
    lassign [scan_net_source $tail_net] kind source
    if {$kind eq "inst" && [string match TIE* [[$source getMaster] getName]]} {
      # the tie cell and any buffers from it, as far as nothing else uses them
      set net $tail_net
      while {$net ne "NULL"} {
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
        set input [$driver findITerm A]
        set input_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        if {$net ne $tail_net} {
          odb::dbNet_destroy $net
        }
        if {$input_net eq "NULL" || [llength [$input_net getITerms]] > 1 || [llength [$input_net getBTerms]]} {
          break
        }
        set net $input_net
      }
    } elseif {$kind ne "none"} {
      error "scan: scan_out\[$k\] is already driven"
    }
    dict set ends $k [list $head_net $tail_net "scan_out\[$k\]"]
  }
}

# Stitching
# Each flop's scan input leaves its tie net for the output of the element
# before it. A lockup latch follows every segment, clocked like the last
# flop of the segment and open while that clock is low, so that the next
# segment, on another clock tree, takes the bit half a cycle later.
set report [open $report_file w]
set summary {}
set wire_total 0.0
foreach k [dict keys $segments] {
  lassign [dict get $ends $k] previous tail_net destination
  set previous_location {}
  set members {}
  set described {}
  foreach {domain segment} [dict get $segments $k] {
    foreach flop $segment {
      set input [$flop findITerm SI]
      $input disconnect
      $input connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block scan_[$flop getName]]
      }
      set previous [$output getNet]
      set location [$flop getLocation]
      if {[llength $previous_location]} {
        set wire_total [expr {$wire_total + [ord::dbu_to_microns [expr {abs([lindex $location 0] - [lindex $previous_location 0]) + abs([lindex $location 1] - [lindex $previous_location 1])}]]}]
      }
      set previous_location $location
      lappend members [$flop getName]
    }

    set last [lindex $segment end]
    regexp {_ASAP7_75t_(\w+)$} [[$last getMaster] getName] -> vt
    set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$vt] scan_lockup_${k}_$domain]
    lassign [$last getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    [$latch findITerm D] connect $previous
    set latch_net [odb::dbNet_create $block scan_lockup_${k}_${domain}_q]
    [$latch findITerm Q] connect $latch_net
    set previous $latch_net
    lappend members [$latch getName]
    lappend described "$domain [llength $segment]"
  }

  # last lockup onto the chain's end
  set latch_output [$latch findITerm Q]
  $latch_output disconnect
  odb::dbNet_destroy $previous
  $latch_output connect $tail_net

  set length [llength [lsearch -all -not -glob $members scan_lockup_*]]
  dict set summary $k [list $length $described]
  puts $report "chain $k length $length segments [join $described {, }] out $destination"
  foreach member $members {
    puts $report "  $member"
  }
}
close $report

# Tie cells whose nets are left without a load
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
global_connect

# Every scan flop must now take its scan input from the chain.
set unstitched {}
foreach inst [concat {*}[dict values $flops]] {
  lassign [scan_net_source [[$inst findITerm SI] getNet]] kind source
  if {!($kind eq "port" && [string match scan_in* $source]) &&
      !($kind eq "inst" && [regexp {^(SDF|DLL)} [[$source getMaster] getName]]) &&
      !($kind eq "inst" && [[$source getMaster] isBlock])} {
    lappend unstitched [$inst getName]
  }
}
set chained [tcl::mathop::+ {*}[lmap entry [dict values $summary] {lindex $entry 0}]]

puts "scan: $flop_count flops in $chain_count chains, strips of $strip_rows rows, [format %.0f $wire_total] um of chain wire, $removed tie cells removed"
puts [format "%-6s %7s  %s" chain length segments]
dict for {k entry} $summary {
  lassign $entry length described
  puts [format "%-6s %7d  %s" $k $length [join $described {, }]]
}
if {[llength $unstitched] || $chained != $flop_count} {
  error "scan: $chained of $flop_count flops are in the chains, [llength $unstitched] take no scan input from them"
}
