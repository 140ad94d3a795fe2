# Fill, final database and DEF of one level, and its final timing on
# extracted parasitics at the slow and fast corners

source flow/$::env(BLOCK)/setup.tcl
set build $::env(BUILD_DIR)
set corners {SS FF}
set input $build/5_3_eco.odb
set clock_tree_built 1
source flow/common/open.tcl
source flow/common/reports.tcl
source flow/common/clock_report.tcl
set_propagated_clock [all_clocks]

# Filler cells carry the rails only, so they go in after routing. Each
# threshold flavour needs its own, or the gaps beside L and SL cells stay
# open (DPL-0050).
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def

# The reports count cells without fill, as sign-off does.
remove_fillers

# The kit has one set of extraction rules. The SPEF is read for each corner
# on its own: read once for both, the fast corner's hold came out 6 ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}
report_stage 6_final
report_clock_arrivals 6_final
report_worst_slack -min -digits 1 >> $build/reports/6_final.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_final_electrical.txt
