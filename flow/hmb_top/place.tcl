# hmb_top placement: global placement, scan, repair at the slow corner with
# ideal clocks, detailed placement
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

write_db $build/3_1_global.odb

# Logic without a load goes before stitching. Hierarchical synthesis keeps
# registers behind module outputs that nothing reads, such as relay 1-2's
# credit, held and tag bits of slices 4 to 7; a chain through them would make
# them live, and the rtl check then found t2s_credit_snp to differ. On the
# netlist of the frozen RTL this removed 713 cells, 82 of them flops.
set cells_before [llength [$block getInsts]]
eliminate_dead_logic
puts "place: [expr {$cells_before - [llength [$block getInsts]]}] cells without a load removed"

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

# Congestion, from a global route that is not kept, with the capacity that
# the global route stage leaves. Over the slices only M6 and M7 are free.
# The clock nets are left out until their tree exists. Two rip-up rounds
# show where the overflow stays.
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
global_route -verbose -allow_congestion -skip_large_fanout_nets 1000 -congestion_iterations 2 \
  -congestion_report_file $build/reports/3_place_congestion.rpt
