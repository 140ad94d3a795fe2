# hmb_slice clock trees from the east-edge clock pins, then setup and hold
# repair with propagated clocks at the slow and fast corners

source flow/hmb_slice/setup.tcl
set build $::env(BUILD_DIR)
set corners {SS FF}
set input $build/3_place.odb
source flow/common/open.tcl
source flow/common/reports.tcl
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M4 and M5 (20 and 19 ohm/um), so it is estimated on M5.
set_wire_rc -clock -layer M5

# Leaf buffers for the macros' clock pins land in the pin channels, which
# have no rows, so the first legalization may move a buffer out of the
# 28 um tall macro row.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable \
  -obstruction_aware
set_propagated_clock [all_clocks]
global_connect
detailed_placement -max_displacement {40 40}

# Port budgets now count from the tree's mean arrival, so the constraints
# are read again with the tree in place.
set clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

repair_timing -setup -setup_margin $place_setup_margin
repair_timing -hold -hold_margin $clock_hold_margin
global_connect
detailed_placement
check_placement -verbose
write_db $build/4_cts.odb

estimate_parasitics -placement
report_stage 4_cts
report_clock_latency -include_internal_latency > $build/reports/4_cts_latency.txt
report_worst_slack -min -digits 1 >> $build/reports/4_cts.txt
