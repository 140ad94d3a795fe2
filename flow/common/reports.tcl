# Stage reports, written to $build/reports/STAGE.txt

# Slack in functional mode as signed off (scan enable held low), area and
# the threshold-voltage mix of the cells.
proc report_stage {stage} {
  global build
  set_case_analysis 0 [get_ports scan_en]
  set block [ord::get_db_block]
  set counts {R 0 L 0 SL 0}
  set cells 0
  set macro_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]

  set file [open $build/reports/$stage.txt w]
  puts $file "stage $stage"
  puts $file [format "setup wns %.1f ps, tns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $file [format "cells %d, cell area %.1f um2, macro area %.1f um2, core %.1f um2" $cells $cell_area $macro_area $core_area]
  puts $file [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  dict for {vt count} $counts {
    puts $file [format "vt %s %d cells (%.1f%%)" $vt $count [expr {100.0 * $count / max($cells, 1)}]]
  }
  close $file
  puts [exec cat $build/reports/$stage.txt]

  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 > $build/reports/${stage}_setup_paths.txt
  report_checks -path_delay max -group_path_count 100 -format end >> $build/reports/${stage}_setup_paths.txt
  unset_case_analysis [get_ports scan_en]
}
