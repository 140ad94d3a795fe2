# Breaks a placed hmb_slice ($CHECK_DB) in ways that scripts/check_floorplan.tcl
# and flow/common/checks.tcl must report, and writes it to $FAULT_DB: the
# first macro turned so that its pins face away from the spine and it
# overlaps its neighbour, one data pin moved to the north edge, one scan flop
# replaced by a plain flop, and one cell taken off its supply.

set corners {SS}
set macros {fakeregfile_64x64}
source flow/common/platform.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set macro [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] 0]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM

place_pin -pin_name {t2s_dat_data[0]} -layer M5 -location {50.0 125.9} -pin_size {0.024 0.2}

set flop [lindex [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}] 0]
set name [$flop getName]
set location [$flop getLocation]
set nets [lmap pin {CLK D QN} {[$flop findITerm $pin] getNet}]
odb::dbInst_destroy $flop
set plain [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] $name]
foreach pin {CLK D QN} net $nets {
  [$plain findITerm $pin] connect $net
}
$plain setLocation {*}$location
$plain setPlacementStatus PLACED

set cell [lindex [lmap inst [$block getInsts] {expr {[string match NAND2* [[$inst getMaster] getName]] ? $inst : [continue]}}] 0]
[$cell findITerm VDD] disconnect

write_db $::env(FAULT_DB)
