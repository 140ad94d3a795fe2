# Clock arrivals and hold buffers, written to $build/reports/STAGE_clock.txt

# Late arrivals at the slow corner, with the derates, at every register and
# macro clock pin of each clock, and the share of hold buffers in cell area.
proc report_clock_arrivals {stage} {
  global build macros
  set file [open $build/reports/${stage}_clock.txt w]
  puts $file [format "%-10s %-6s %6s %8s %8s %8s %8s" clock sinks count min mean max spread]
  foreach clock [all_clocks] {
    set arrivals {flop {} macro {}}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macros ? "macro" : "flop"}]
      dict lappend arrivals $kind [get_property $pin arrival_max_rise]
    }
    dict for {kind values} $arrivals {
      if {![llength $values]} {
        continue
      }
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $file [format "%-10s %-6s %6d %8.1f %8.1f %8.1f %8.1f" [get_name $clock] $kind [llength $values] $low $mean $high [expr {$high - $low}]]
    }
  }

  # Hold buffers keep the resizer's name prefix.
  set block [ord::get_db_block]
  set hold_count 0
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  puts $file [format "hold buffers %d, %.1f um2, %.2f%% of cell area" $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
  close $file
  puts [exec cat $build/reports/${stage}_clock.txt]
}
