# Share of cell area taken by hold repair in one level's database (openroad)

set input $::env(CHECK_DB)
set max_share 8.0

if {![file readable $input]} {
  puts "FAIL hold buffers: $input is missing"
  exit 1
}
read_db $input
set block [ord::get_db_block]

# Hold buffers carry the names that their stage gives them, under the module
# path of the cell that they drive: "holdN" from repair_timing and
# "eco_hold_N" from the top's ECO. Macros, taps, fill and decap carry no logic
# and are left out of the cell area.
set hold_area 0
set hold_count 0
set eco_count 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  incr cell_area $area
  if {[regexp {(^|/)(hold|eco_hold_)\d+$} [$inst getName] -> lead kind]} {
    incr hold_area $area
    incr hold_count
    if {$kind eq "eco_hold_"} {
      incr eco_count
    }
  }
}
if {$cell_area == 0} {
  puts "FAIL hold buffers: no logic cell in $input"
  exit 1
}

set units [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set share [expr {100.0 * $hold_area / $cell_area}]
set line [format "hold buffers %s: %.2f%% of cell area (%d buffers, %d of them from the ECO, %.1f of %.1f um2), limit under %.0f%%" \
            [$block getName] $share $hold_count $eco_count [expr {$hold_area / $units}] [expr {$cell_area / $units}] $max_share]
if {$share < $max_share} {
  puts "PASS $line"
  exit 0
}
puts "FAIL $line"
exit 1
