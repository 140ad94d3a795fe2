# hmb_top placement: global placement, relays into their regions, repair at
# the slow corner with ideal clocks, detailed placement
source flow/hmb_top/setup.tcl
set build $::env(BUILD_DIR)
file mkdir $build/reports
read_db $build/2_floorplan.odb
set block [ord::get_db_block]

# timing
source flow/hmb_top/libs.tcl
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "hmb_slice" && $slice_clock_latency > 0} {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "core_clk"} {
        set_clock_latency -$slice_clock_latency $pin
      }
    }
  }
}
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
source flow/common/reports.tcl

# global placement
global_placement -density $place_density -routability_driven -timing_driven

# Relays into their regions. Global placement cannot take these regions
# (it counts the slices' area against each one and fails), so each relay's
# cells are spread over their region in the order that global placement
# gave them, along x and along y. Detailed placement then moves the other
# cells out of their way.
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set cells [$region getRegionInsts]
  set count [llength $cells]
  foreach axis {x y} low [list [$box xMin] [$box yMin]] high [list [$box xMax] [$box yMax]] {
    set ranked [lsort -integer -index 1 [lmap inst $cells {
      list $inst [expr {$axis eq "x" ? [lindex [$inst getLocation] 0] : [lindex [$inst getLocation] 1]}]
    }]]
    set rank 0
    foreach entry $ranked {
      set inst [lindex $entry 0]
      set size [expr {$axis eq "x" ? [[$inst getMaster] getWidth] : [[$inst getMaster] getHeight]}]
      set place($inst,$axis) [expr {round($low + ($high - $low - $size) * ($rank + 0.5) / $count)}]
      incr rank
    }
  }
  foreach inst $cells {
    $inst setLocation $place($inst,x) $place($inst,y)
  }
  puts [format "relay %s: %d cells spread over %.1f x %.1f um" [$region getName] $count \
    [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
}
write_db $build/3_1_global.odb

# Scan chains, stitched by location ahead of repair, so that repair sees
# the shift paths
source flow/common/scan_stitch.tcl

# port buffers and repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# scan_en is held by case analysis in both modes, which hides its load from
# repair_design. It is released for a second pass, so that the scan flops
# get a buffer tree on it like any other load.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup repair may size scan flops up as well. Repair at global placement
# took several times as long with them.
unset_dont_use SDFH*
repair_timing -setup
write_db $build/3_2_repair.odb

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build/3_place.odb

# reports at the slow corner
estimate_parasitics -placement
report_stage 3_place
set report [open $build/reports/3_place_relays.txt w]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set inside 0
  foreach inst [$region getRegionInsts] {
    if {[[$inst getBBox] xMin] >= [$box xMin] && [[$inst getBBox] xMax] <= [$box xMax] &&
        [[$inst getBBox] yMin] >= [$box yMin] && [[$inst getBBox] yMax] <= [$box yMax]} {
      incr inside
    }
  }
  puts $report [format "%s: %d of %d cells inside %.2f %.2f %.2f %.2f" [$region getName] $inside \
    [llength [$region getRegionInsts]] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $report
puts [exec cat $build/reports/3_place_relays.txt]

# Congestion, from a global route that is not kept. Over the slices only M6
# and M7 are free. The clock nets are left out until their tree exists. Two
# rip-up rounds show where the overflow stays; each takes several minutes
# while the spine overflows.
global_route -verbose -allow_congestion -skip_large_fanout_nets 1000 -congestion_iterations 2 \
  -congestion_report_file $build/reports/3_place_congestion.rpt
