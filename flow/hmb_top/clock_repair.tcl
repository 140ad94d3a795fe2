# hmb_top repair after the clock trees, at the slow and the fast corner in
# one session ($CORNERS): setup, then hold with a margin. The top on the
# seventh slice was repaired at the slow corner alone and missed hold at
# the fast one by 28.0 ps on 2,434 endpoints once routed.
source flow/hmb_top/setup.tcl
set build $::env(BUILD_DIR)
read_db $build/4_1_tree.odb

source flow/hmb_top/libs.tcl
# Port budgets now count from the tree's mean arrival, so the constraints
# are read with the tree in place.
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_dont_use $repair_dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_wire_rc -clock -layer M6
source flow/common/reports.tcl
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose
write_db $build/4_cts.odb
estimate_parasitics -placement
report_stage 4_cts
