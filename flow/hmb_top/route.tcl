# hmb_top detailed route
source flow/hmb_top/setup.tcl
set build $::env(BUILD_DIR)
read_db $build/5_1_grt.odb

# M8 and M9 carry the supply only.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M6-M7
# The router runs to its own end (64 passes at most, fewer once clean).
# On the seventh build its first pass ended with 31,199 violations in
# 32 minutes at 12 threads, peak 30.1 GB. The violation report is written
# after every pass, so that a run stopped early still shows where they are.
detailed_route -output_drc $build/reports/5_route_drc.rpt -drc_report_iter_step 1 -verbose 1
write_db $build/5_route.odb
