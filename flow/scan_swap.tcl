# Replace every DFFHQNx1 with its scan twin SDFHx1, run after floorplan.
# OpenROAD has no scan_replace for ASAP7, so the swap is done on the database.
# SE goes to scan_en. SI is tied low until the chains are stitched after
# placement, which removes the tie cells again. Each tie cell serves up to 16
# bits of one register, which placement keeps together, so that no
# high-fanout constant net reaches placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net"
}

set tie_fanout 16
set swapped 0
set tie_count 0
set ties {}
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} $plain -> vt]} {
    continue
  }
  set scan [$db findMaster SDFHx1_ASAP7_75t_$vt]
  set tie [$db findMaster TIELOx1_ASAP7_75t_$vt]

  # keep the name and the nets of CLK, D and QN
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable

  # scan input held low until stitching, by register
  regsub {\$.*$} $name {} register
  regsub {\\?\[\d+\\?\]$} $register {} register
  if {![dict exists $ties $register] || [llength [[dict get $ties $register] getITerms]] > $tie_fanout} {
    set low [odb::dbInst_create $block $tie scan_tie_$tie_count]
    set low_net [odb::dbNet_create $block scan_tie_$tie_count]
    incr tie_count
    [$low findITerm L] connect $low_net
    dict set ties $register $low_net
  }
  [$flop findITerm SI] connect [dict get $ties $register]
  incr swapped
}

set left [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] DFF*]]
puts "scan swap: $swapped flops replaced, $left plain flops left, $tie_count tie cells"
if {$left > 0} {
  error "scan swap: $left flops have no scan twin"
}
