# hmb_top finish: fill, supply connections, final database, DEF and netlist
source flow/hmb_top/setup.tcl
set build $::env(BUILD_DIR)
read_db $build/5_4_swap.odb

filler_placement {DECAP* FILLER*}
global_connect
check_placement -verbose

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/6_final.v
