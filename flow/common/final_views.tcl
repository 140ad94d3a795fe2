# Hand-off views of a routed level for one corner ($VIEW_CORNER), each corner
# in a session of its own: Liberty, SPEF and register clock arrivals, and
# from the slow corner's
# session the LEF abstract and the netlist

source flow/$::env(BLOCK)/setup.tcl
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set input $build/6_final.odb

# The view's SDC has no driving cell, see the constraints.
set timing_view 1
set clock_tree_built 1
source flow/common/open.tcl
set_propagated_clock [all_clocks]
set output $build/final
file mkdir $output

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set name ${design}_[string tolower $corner]
write_spef $output/$name.spef
read_spef $output/$name.spef
write_timing_model -library_name $name -cell_name $design $output/$name.lib

# Register clock arrivals, for the parent's clock balance
# The view's clock tree paths include the clock gates and the macros' taps,
# so their mean lay 47.9 ps under the mean of the slice's flops on the
# seventh build (207.9 against 255.8 ps at SS), and the top balanced its own
# registers to the wrong figure. The arrivals are taken with a BUFx4 ahead
# of each clock pin, like the level's own constraints.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
set summary [open $output/${name}_clock.txt w]
foreach clock {core_clk ring_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell in $macros || [string match ICG* $cell]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} {
    error "views: no registers on $clock"
  }
  puts $summary [format "%s registers %d mean %.1f min %.1f max %.1f" $clock [llength $arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
close $summary
puts [exec cat $output/${name}_clock.txt]

if {$corner eq "SS"} {
  # Taps and fillers have no function and stay out of the netlist.
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $output/$design.v

  # LEF abstract
  # Every routing layer of the level is obstructed over the whole outline,
  # so that the parent routes only above $max_layer across it. The
  # obstructions exist in this session only and are not saved.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    if {[$layer getName] eq $max_layer} {
      break
    }
  }
  write_abstract_lef -bloat_occupied_layers $output/$design.lef
}
