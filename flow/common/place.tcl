# Placement of one level after global placement: port buffers, electrical
# and timing repair at the slow corner with ideal clocks, detailed placement

source flow/$::env(BLOCK)/setup.tcl
set build $::env(BUILD_DIR)
set corners {SS}
set input $build/3_1_scan.odb
source flow/common/open.tcl
source flow/common/reports.tcl
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -max_wire_length $max_wire_length
global_connect
detailed_placement
write_db $build/3_2_repair.odb
report_stage 3_2_repair

# timing repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
global_connect
detailed_placement
check_placement -verbose
write_db $build/3_place.odb
estimate_parasitics -placement
report_stage 3_place
