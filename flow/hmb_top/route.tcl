# hmb_top detailed route
source flow/hmb_top/setup.tcl
set build $::env(BUILD_DIR)
read_db $build/5_1_grt.odb

# M8 and M9 carry the supply only.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M6-M7
# The iterations are bounded, so that a route that does not converge still
# ends with a database for the finish stage and sign-off to read.
detailed_route -output_drc $build/reports/5_route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 10 -verbose 1
write_db $build/5_route.odb
