# hmb_top detailed route
source flow/hmb_top/setup.tcl
set build $::env(BUILD_DIR)
read_db $build/5_1_grt.odb

# M8 and M9 carry the supply only.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M6-M7
# Two passes for now (the router counts from 0). The first pass ends with
# some 175,000 violations and each pass takes about an hour on the whole
# die, so the top goes to GDS and sign-off from the second pass, violations
# and all, until the global route's overflow along the east column is gone.
detailed_route -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 1 -verbose 1
write_db $build/5_route.odb
