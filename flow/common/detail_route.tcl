# Detailed routing of one level on its own layers

source flow/$::env(BLOCK)/setup.tcl
set build $::env(BUILD_DIR)
set corners {SS}
set input $build/5_1_grt.odb
source flow/common/open.tcl
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

detailed_route \
  -output_drc $build/reports/5_2_route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1
write_db $build/5_2_route.odb
