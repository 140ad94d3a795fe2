# Spread of core_clk arrival at the eight slice clock pins of hmb_top (sta)

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "h-tree spread: $name is not set"
  }
  if {![file readable $::env($name)]} {
    stop "h-tree spread: $name $::env($name) is missing"
  }
  return $::env($name)
}

set corner [expr {[info exists ::env(HTREE_CORNER)] ? $::env(HTREE_CORNER) : ""}]
if {$corner ni {SS FF}} {
  stop "h-tree spread: HTREE_CORNER must be SS or FF, not '$corner'"
}
set top_netlist [input TOP_NETLIST]
set top_spef [input TOP_SPEF]
set slice_lib [input SLICE_LIB]
set max_spread 15e-12
set slices 8

# the top with each slice as its timing view
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
    if {![llength $found]} {
      stop "h-tree spread: no $group $vt Liberty for $corner in $lib_dir"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $slice_lib
read_verilog $top_netlist
link_design hmb_top
read_spef $top_spef

# The spread is only as good as the H-tree's wires in the SPEF.
source scripts/parasitic_annotation.tcl
if {[catch {unannotated_drivers} annotation]} {
  stop "h-tree spread: $annotation"
}
lassign $annotation unannotated partial first
if {$unannotated || $partial} {
  stop "h-tree spread $corner: $unannotated drivers without parasitics and $partial partly without, first $first"
}

set ::clock_tree_built 1
read_sdc constraints/hmb_top_func.sdc
set_propagated_clock [all_clocks]

# latest arrival of the rising core_clk edge at each slice's clock pin
set arrivals {}
foreach inst [get_cells u_slice_*] {
  set pin [get_pins [get_full_name $inst]/core_clk]
  set latest [get_property $pin arrival_max_rise]
  if {$latest eq "" || ![string is double $latest]} {
    stop "h-tree spread: core_clk does not reach [get_full_name $pin]"
  }
  set latest [expr {$latest * 1e-12}]
  lappend arrivals [list $latest [get_full_name $pin]]
  puts [format "h-tree %s: %s %.1f ps" $corner [get_full_name $pin] [expr {$latest * 1e12}]]
}
if {[llength $arrivals] != $slices} {
  stop "h-tree spread: [llength $arrivals] slice clock pins in $top_netlist, the floorplan has $slices"
}

set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest early_pin
lassign [lindex $arrivals end] latest late_pin
set spread [expr {$latest - $earliest}]
set line [format "h-tree spread %s: %.1f ps over %d slice clock pins, %s %.1f ps to %s %.1f ps, limit %.0f ps" \
            $corner [expr {$spread * 1e12}] $slices $early_pin [expr {$earliest * 1e12}] $late_pin [expr {$latest * 1e12}] \
            [expr {$max_spread * 1e12}]]
if {$spread <= $max_spread} {
  puts "PASS $line"
  exit 0
}
puts "FAIL $line"
exit 1
