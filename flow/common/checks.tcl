# CI checks on a placed database ($CHECK_DB) in one mode ($CHECK_SDC): every
# endpoint constrained, every constraint matching something, macros legal and
# every supply connected. Exits with 1 on any failure.

source flow/$::env(BLOCK)/setup.tcl
set corners {SS}
set input $::env(CHECK_DB)
set sdc_file $::env(CHECK_SDC)
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

# Constraints that match nothing
# Each object query in the SDC must find something. OpenSTA only warns about
# a pattern that matches nothing, so the queries are wrapped while the SDC is
# read.
source flow/common/platform.tcl
read_db $input
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query sdc_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [sdc_QUERY {*}$args]
    if {![llength $found]} {
      fail "sdc: QUERY $args matches nothing"
    }
    return $found
  }]
}
read_sdc $sdc_file
foreach query $queries {
  rename $query {}
  rename sdc_$query $query
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Unconstrained endpoints, unclocked registers, loops and ports without delays
set setup_report $::env(BUILD_DIR)/reports/check_setup_[file rootname [file tail $sdc_file]].txt
check_setup -verbose > $setup_report
set findings [string trim [read [set file [open $setup_report]]]]
close $file
if {$findings ne ""} {
  fail "timing setup: [lindex [split $findings \n] 0] (see $setup_report)"
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macro_boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps $other_name"
    }
  }
  lappend macro_boxes [list $name $box]
}
if {![llength $macro_boxes]} {
  fail "no macro found"
}

# Supplies
# Every supply pin of every instance is on a supply net, and each supply
# net's grid is in one piece and reaches its pins.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "supply: $net grid: $message"
  }
}

if {$failures} {
  puts "checks: $failures failures in $sdc_file on $input"
  exit 1
}
puts "checks: pass ($sdc_file on $input)"
