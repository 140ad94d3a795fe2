# Netlist and placement parasitics of the top from an unrouted database
source flow/hmb_top/setup.tcl
read_db $::env(TOP_DB)
source flow/hmb_top/libs.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUTPUT).v
estimate_parasitics -placement -spef_file $::env(OUTPUT).spef
