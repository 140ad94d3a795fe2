# Read back one level's netlist with its SPEF of one corner and the SDC of
# one mode, and time it (sta)

set design $::env(VIEW_DESIGN)
set folder $::env(HANDOFF_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set check "handoff netlist $design $corner $mode"

proc fail {message} {
  puts "FAIL $::check: $message"
  exit 1
}

# A step fails on an error and on any warning, because OpenSTA only warns
# about an unknown cell, a SPEF net that the netlist lacks or an SDC object
# that matches nothing.
proc step {what body} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $body} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    fail "$what: $message"
  }
  set warnings [regexp -all -inline -line {^Warning.*$} $text]
  if {[llength $warnings]} {
    fail "$what warns [llength $warnings] times, first '[lindex $warnings 0]'"
  }
  return $message
}

proc view {name} {
  set file $::folder/$name
  if {![file readable $file]} {
    fail "$file is missing"
  }
  return $file
}

# libraries of the corner, the slice's own view for the top
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [string toupper $corner]
suppress_msg 1212 1140
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2*.lib*]]
    if {![llength $found]} {
      fail "no $group $vt Liberty for $corner_tag in $lib_dir"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
if {$design eq "hmb_top"} {
  set slice_lib [view hmb_slice_$corner.lib]
  step $slice_lib {read_liberty $slice_lib}
}

# netlist
set netlist [view $design.v]
step $netlist {read_verilog $netlist}
if {![step "link of $netlist" {link_design -no_black_boxes $design}]} {
  fail "link of $netlist failed"
}

# Parasitics come before the constraints, since the port budgets are
# placed at the mean clock arrival.
set spef [view ${design}_$corner.spef]
step $spef {read_spef $spef}
source scripts/parasitic_annotation.tcl
if {[catch {unannotated_drivers} annotation]} {
  fail $annotation
}
lassign $annotation unannotated partial first
if {$unannotated || $partial} {
  fail "$spef leaves $unannotated loaded drivers without parasitics and $partial partly without, first $first"
}

set sdc [view ${design}_$mode.sdc]
set ::clock_tree_built 1
step $sdc {read_sdc $sdc}
set_propagated_clock [all_clocks]

foreach side {max min} {
  step "report_checks -path_delay $side" {report_checks -path_delay $side -format full_clock_expanded -digits 1}
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "PASS %s: %d instances linked, every loaded driver annotated, setup WNS %.1f ps, hold WNS %.1f ps" \
        $check [llength [get_cells -hierarchical *]] $setup $hold]
