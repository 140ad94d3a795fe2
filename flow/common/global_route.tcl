# Global routing of one level, then electrical, setup and hold repair on
# global-route parasitics at the slow and fast corners

source flow/$::env(BLOCK)/setup.tcl
set build $::env(BUILD_DIR)
set corners {SS FF}
set input $build/4_cts.odb
set clock_tree_built 1
source flow/common/open.tcl
source flow/common/reports.tcl
source flow/common/clock_report.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25

# global route
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_route_estimate

# repair, each step followed by legalization and an incremental route
# Buffers that repair puts on the wires across the macro row have to move
# out of its 28 um, further than the placer's default of 27 um.
# Slew is repaired to 20% below the limit, because the routed wires came out
# up to 14% slower than their global-route estimate (286 ps against 250 ps
# at sign-off, on the output registers' data pins). Long wires were buffered
# at placement. With the wire-length limit here as well, the router stopped
# with a heap underflow (GRT-0183) on a net of the write-merge buffer.
repair_design -slew_margin 20
global_route -start_incremental
detailed_placement -max_displacement {40 40}
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $place_setup_margin
# Hold repair may use the delay cells, which the platform's *xp* pattern
# bars. One delay cell does the work of three or four buffers on an input
# port, and buffers crowded the corner where t2s_dat enters.
set delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $clock_hold_margin
set_dont_use $delay_cells
# Setup repair removes buffers and hold repair loads nets, after the slew
# repair above. On the eleventh slice five nets left this stage at 227 to
# 297 ps of estimated slew and routed at 267 to 308 ps, and the ECO's
# buffers on them took the level through a second detailed route. Slew is
# therefore repaired once more on the final netlist.
estimate_parasitics -global_routing
repair_design -slew_margin 20
global_route -start_incremental
detailed_placement -max_displacement {40 40}
global_route -end_incremental
global_connect
check_placement -verbose
write_db $build/5_1_grt.odb

estimate_parasitics -global_routing
report_stage 5_1_grt
report_clock_arrivals 5_1_grt
report_worst_slack -min -digits 1 >> $build/reports/5_1_grt.txt
