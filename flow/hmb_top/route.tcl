# hmb_top detailed route
source flow/hmb_top/setup.tcl
set build $::env(BUILD_DIR)
read_db $build/5_1_grt.odb

# M8 and M9 carry the supply only.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M6-M7
# The router stops after passes 0 to 4. On the tenth build it went from
# 32,037 violations to 33 in those passes, and then stopped the run in its
# next pass, the first on guide tiles, with a C++ error
# (vector<bool>::_M_fill_insert) and no database; -droute_end_iter 5 still
# ran that pass and stopped the same way. The ECO stage's router works on
# what is left. The violation report is written after every pass.
detailed_route -output_drc $build/reports/5_route_drc.rpt -drc_report_iter_step 1 -verbose 1 -droute_end_iter 4
write_db $build/5_route.odb
