# hmb_top global route
source flow/hmb_top/setup.tcl
set build $::env(BUILD_DIR)
file mkdir $build/reports
read_db $build/4_cts.odb
set block [ord::get_db_block]

source flow/hmb_top/libs.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_dont_use $repair_dont_use
set_propagated_clock [all_clocks]
source flow/common/reports.tcl

# The top routes on M2 to M7. Over the slices, whose view blocks M1 to M5,
# that leaves M6 and M7. The router gives its clock layer range to every
# net marked as a clock, and it put the H-tree on M2 and M3 when that range
# was the signals'. Only the H-tree nets keep the mark, so that they route
# on M6 and M7 while the trees below the taps use every layer.
# The same nets alone keep a non-default rule. Where congestion remains, the
# router drops the rule from about 50 nets at a time and routes again, and
# with the tree builder's rules on some 500 nets that took over 80 minutes.
foreach net [$block getNets] {
  if {![regexp {^clock_(trunk|branch_[a-z]+|row_[0-9]|leaf_[0-9][ew])$} [$net getName]]} {
    if {[$net getSigType] eq "CLOCK"} {
      $net setSigType SIGNAL
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M6-M7
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $build/reports/5_1_congestion.rpt
write_db $build/5_1_grt.odb

# Repair on these parasitics is left to an ECO on the routed top: the
# incremental global route that it needs stops on the remaining overflow
# (GRT-0232), even when congestion is allowed.
estimate_parasitics -global_routing
report_stage 5_1_grt
