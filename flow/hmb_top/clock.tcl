# hmb_top clock: the tree builder's tree, on the top's own rows, until the
# scripted H-tree takes its place
source flow/hmb_top/setup.tcl
set build $::env(BUILD_DIR)
read_db $build/3_place.odb
set block [ord::get_db_block]

source flow/hmb_top/libs.tcl
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
source flow/common/reports.tcl

# Clock wires are estimated as M6, the tree's own layer, rather than by the
# platform's mean clock wire. The buffers can only land in the bands, the
# spine and the channels, which hold the rows.
set_wire_rc -clock -layer M6
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable
detailed_placement

# Port budgets count from the tree's mean arrival, so the constraints are
# read again once it is built.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
write_db $build/4_cts.odb
estimate_parasitics -placement
report_stage 4_cts
