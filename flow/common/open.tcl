# Open a level's netlist ($input ending in .v) or database, with its constraints

source flow/common/platform.tcl
if {[file extension $input] eq ".v"} {
  read_verilog $input
  link_design $design
} else {
  read_db $input
}
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# The scan enable is held by case analysis in each sign-off mode. The flow
# leaves it free, so that its net is buffered like any other and the shift
# paths get repaired too.
unset_case_analysis [get_ports scan_en]

# Cells the resizer may not pick. Scan flops and clock gates are placed on
# purpose only, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASRHQNx1* DHL* DLL*}
