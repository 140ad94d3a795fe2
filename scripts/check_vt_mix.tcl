# Share of SLVT cells in one level's database (openroad)

set input $::env(CHECK_DB)
set max_share 25.0

if {![file readable $input]} {
  puts "FAIL vt mix: $input is missing"
  exit 1
}
read_db $input
set block [ord::get_db_block]

# Cells are the logic cells, as the sign-off placement figures count them:
# no macros, and no taps, fill or decap, which have no signal pin. Every
# logic cell must be one of the kit's three flavours.
set counts {R 0 L 0 SL 0}
set cells 0
set unknown {}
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
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown [$master getName]
  }
}
if {!$cells} {
  puts "FAIL vt mix: no logic cell in $input"
  exit 1
}
if {[llength $unknown]} {
  puts "FAIL vt mix: [llength $unknown] cells of no known flavour, first [lindex $unknown 0]"
  exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
set line [format "vt mix %s: SLVT %.1f%% of %d cells (LVT %.1f%%, RVT %.1f%%), limit %.0f%%" [$block getName] $share $cells \
            [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] $max_share]
if {$share <= $max_share} {
  puts "PASS $line"
  exit 0
}
puts "FAIL $line"
exit 1
