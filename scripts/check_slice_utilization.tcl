# Utilization of the routed hmb_slice against the 54% target (openroad)

set input $::env(CHECK_DB)
set target 54.0

# The outline is fixed once, at RTL freeze, from a trial slice, and later
# repair rounds still move the routed cell area. We accept one point either
# way, which is about 140 um2 of cells on this core (2% of them), well
# inside the 6 points that the first clock tree and hold repair added.
set tolerance 1.0

if {![file readable $input]} {
  puts "FAIL slice utilization: $input is missing"
  exit 1
}
read_db $input
set block [ord::get_db_block]
if {[$block getName] ne "hmb_slice"} {
  puts "FAIL slice utilization: $input holds [$block getName], not hmb_slice"
  exit 1
}

# Standard cells, taps included, and macros over the core. Fill and decap
# cells (CORE SPACER) take the space that is left, so they do not count.
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    incr macro_area $area
  } elseif {[$master getType] ne "CORE_SPACER"} {
    incr cell_area $area
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy]}]
if {$core_area == 0 || $macro_area == 0} {
  puts "FAIL slice utilization: no core or no macro in $input"
  exit 1
}

set units [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set line [format "slice utilization: %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2), target %.0f%% +/- %.1f points" \
            $utilization [expr {$cell_area / $units}] [expr {$macro_area / $units}] [expr {$core_area / $units}] $target $tolerance]
if {abs($utilization - $target) <= $tolerance} {
  puts "PASS $line"
  exit 0
}
puts "FAIL $line"
exit 1
