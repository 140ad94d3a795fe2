# Scan chains of one level, stitched by location on the globally placed
# database, ahead of repair so that repair sees the shift paths

source flow/$::env(BLOCK)/setup.tcl
set build $::env(BUILD_DIR)
set corners {SS}
set input $build/3_1_global.odb
source flow/common/open.tcl
source flow/common/scan_stitch.tcl
write_db $build/3_1_scan.odb
