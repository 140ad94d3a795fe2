# hmb_top ECO round, second part: detailed routing of the repaired top
# that the first part (eco.tcl) wrote.
source flow/hmb_top/setup.tcl
set build $::env(BUILD_DIR)
file mkdir $build/reports
read_db $build/5_3_eco_placed.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M6-M7

# The router does not route a few nets into a routed top: on the tenth
# build, with only the changed nets cleared, its first pass stood at 2.3
# million violations a fifth of the way through. So every signal and clock
# wire is removed, the guides of the first part's incremental global route
# stay, and the router starts afresh on them, as in the route stage.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: wires of $cleared nets removed"

# The router can stop on a pin that it finds no access point for
# (DRT-1231); it then starts again, at most three times. Like the route
# stage, it stops after passes 0 to 4: the next, the first on guide tiles,
# stopped the tenth build's route twice with a C++ error.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -drc_report_iter_step 1 -verbose 1 -droute_end_iter 4} message]} {
    break
  }
  puts "eco: detailed route attempt $attempt stopped: $message"
  set pins [regexp -all -inline {[^\s(){}]+/[^\s(){}.]+} $message]
  if {$attempt == 3 || ![string match *1231* $message] || ![llength $pins]} {
    error "eco: detailed route failed: $message"
  }
  foreach name $pins {
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      puts "eco: clearing [[$iterm getNet] getName] for $name"
      odb::dbWire_destroy [[$iterm getNet] getWire]
    }
  }
}
write_db $build/5_3_eco.odb
