# Flat timing of hmb_top with its eight slices, one corner per session (sta)

set failures 0
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE)}]

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "flat timing: $name is not set"
  }
  if {![file readable $::env($name)]} {
    stop "flat timing: $name $::env($name) is missing"
  }
  return $::env($name)
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : ""}]
if {$corner ni {SS FF}} {
  stop "flat timing: FLAT_CORNER must be SS or FF, not '$corner'"
}
set top_netlist [input TOP_NETLIST]
set slice_netlist [input SLICE_NETLIST]
if {!$estimate} {
  set top_spef [input TOP_SPEF]
  set slice_spef [input SLICE_SPEF]
}
set sdc_file constraints/hmb_top_func.sdc
set slices 8

# libraries of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212 1140
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
    if {![llength $found]} {
      stop "flat timing: no $group $vt Liberty for $corner in $lib_dir"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib

# netlists, the slice first so that the top links to its module
read_verilog $slice_netlist
read_verilog $top_netlist
link_design hmb_top
set instances [get_cells u_slice_*]
if {[llength $instances] != $slices} {
  stop "flat timing: [llength $instances] slice instances in $top_netlist, the floorplan has $slices"
}

# Parasitics come before the constraints, because the port budgets in the
# SDC are placed at the mean clock arrival that they change.
if {$estimate} {
  foreach name {TOP_SPEF SLICE_SPEF} {
    if {[info exists ::env($name)] && [file readable $::env($name)]} {
      set spef($name) $::env($name)
    }
  }
  if {[info exists spef(TOP_SPEF)]} {
    read_spef $spef(TOP_SPEF)
  }
  if {[info exists spef(SLICE_SPEF)]} {
    for {set slice 0} {$slice < $slices} {incr slice} {
      read_spef -path u_slice_$slice $spef(SLICE_SPEF)
    }
  }
} else {
  read_spef $top_spef
  for {set slice 0} {$slice < $slices} {incr slice} {
    read_spef -path u_slice_$slice $slice_spef
  }
}

source scripts/parasitic_annotation.tcl
if {[catch {unannotated_drivers} annotation]} {
  stop "flat timing: $annotation"
}
lassign $annotation unannotated partial first
puts "flat timing $corner: $unannotated loaded drivers without parasitics, $partial partly without"
if {!$estimate && ($unannotated || $partial)} {
  fail "flat timing $corner: $unannotated drivers without parasitics and $partial partly without, first $first"
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# An exception of the top's constraints that ends at a slice pin names a
# leaf pin of the slice's timing view. Once the slices are flat that is a
# hierarchical pin, which cannot end a path, so the same exception is
# applied through it.
set file [open $sdc_file]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(set_false_path|set_multicycle_path)(.*) -to (\[get_pins u_slice_[^]]*\])\s*$} $line -> command options pins]} {
    puts "flat timing $corner: $command$options -through $pins"
    eval $command $options -through $pins
  }
}
close $file

# The register file has a typical view only, so it gets twice the derate,
# as in the slice's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# setup and hold
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
puts "flat timing $corner: setup WNS [ps $setup_wns] ps, TNS [ps $setup_tns] ps, hold WNS [ps $hold_wns] ps, TNS [ps $hold_tns] ps"
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# Worst paths across a slice boundary, either way. Every slice port is
# registered inside the slice, so these paths end at the registers behind
# the slice inputs or start at the registers ahead of the slice outputs.
# Paths with -through on every slice port would take more memory than the
# machine has.
proc partition {pin} {
  if {[regexp {^u_slice_(\d+)/} [get_full_name $pin] -> slice]} {
    return "slice $slice"
  }
  return top
}

set inputs [get_pins -of_objects $instances -filter "direction == input"]
set outputs [get_pins -of_objects $instances -filter "direction == output"]
set into [get_fanout -from $inputs -flat -endpoints_only -only_cells]
set out_of [get_fanin -to $outputs -flat -startpoints_only -only_cells]
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set crossing {}
  foreach direction {into out_of} {
    set options [expr {$direction eq "into" ? "-to" : "-from"}]
    foreach path_end [find_timing_paths -path_delay $side $options [set $direction] -group_path_count 20 -endpoint_path_count 1] {
      # The pins run from the endpoint back to the clock source. The
      # launch point is the last one before the clock network.
      set pins [[$path_end path] pins]
      set launch [lindex $pins 0]
      foreach pin $pins {
        if {[sta::is_clock $pin]} {
          break
        }
        set launch $pin
      }
      set end [lindex $pins 0]
      if {[partition $launch] ne [partition $end]} {
        lappend crossing [list [$path_end slack] $launch $end]
      }
    }
  }
  set crossing [lsort -real -index 0 [lsort -unique $crossing]]
  puts "flat timing $corner: worst $check paths across a slice boundary"
  foreach path [lrange $crossing 0 9] {
    lassign $path slack launch end
    puts [format "  %8s ps  %-8s -> %-8s  %s -> %s" [ps $slack] [partition $launch] [partition $end] \
            [get_full_name $launch] [get_full_name $end]]
  }
  if {[llength $crossing]} {
    lassign [lindex $crossing 0] slack launch end
    report_checks -path_delay $side -through $launch -to $end -format full_clock_expanded -digits 1
  } else {
    puts "  none"
  }
}

# Latest arrival of the rising clock edge at the flop and macro clock pins
# of each clock, as {pin seconds}. The macros are kept apart because they
# are tapped early on purpose. Clock gates and lockup latches are part of
# the tree, not its sinks. Pin properties are read rather than paths walked
# in Tcl, which is far slower and larger over the die's 77,000 flops.
proc latest_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || ![string is double $time]} {
      stop "flat timing: no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals [list $pin [expr {$time * 1e-12}]]
  }
  return [lsort -real -index 1 $arrivals]
}

set macro_cells [get_cells -hierarchical -quiet -filter "ref_name == fakeregfile_64x64"]
set macro_pins {}
foreach name {rclk wclk} {
  lappend macro_pins {*}[get_pins -quiet -of_objects $macro_cells -filter "lib_pin_name == $name"]
}
set macro_names [lmap pin $macro_pins {get_full_name $pin}]
foreach clock {core_clk ring_clk} {
  set flops {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_full_name $pin] ni $macro_names} {
      lappend flops $pin
    }
  }
  if {![llength $flops]} {
    stop "flat timing $corner: no flop is clocked by $clock"
  }
  set arrivals($clock) [latest_arrivals $flops]
  puts [format "flat timing %s: %s at %d flop clock pins from %s to %s ps" $corner $clock [llength $flops] \
          [ps [lindex $arrivals($clock) 0 1]] [ps [lindex $arrivals($clock) end 1]]]
}
if {![llength $macro_pins]} {
  stop "flat timing $corner: no register-file clock pin found"
}
set macro_arrivals [latest_arrivals $macro_pins]
puts [format "flat timing %s: core_clk at %d macro clock pins from %s to %s ps" $corner [llength $macro_pins] \
        [ps [lindex $macro_arrivals 0 1]] [ps [lindex $macro_arrivals end 1]]]

# results, one line per target
set results {}
proc result {ok message} {
  lappend ::results "[expr {$ok ? "PASS" : "FAIL"}] $message"
  if {!$ok} {
    incr ::failures
  }
}

result [expr {$setup_wns >= 0}] "flat setup $corner: WNS [ps $setup_wns] ps, TNS [ps $setup_tns] ps (limit 0)"
result [expr {$hold_wns >= 0}] "flat hold $corner: WNS [ps $hold_wns] ps, TNS [ps $hold_tns] ps (limit 0)"

# Insertion delay of core_clk, the clock shared with the neighbours, from
# the die's pin to the latest flop or macro clock pin, with the late derate.
set max_insertion 590e-12
set worst [lindex [lsort -real -index 1 [list [lindex $arrivals(core_clk) end] [lindex $macro_arrivals end]]] end]
result [expr {[lindex $worst 1] <= $max_insertion}] \
  "insertion delay $corner: core_clk [ps [lindex $worst 1]] ps at [get_full_name [lindex $worst 0]] (limit [ps $max_insertion] ps)"

# Skew is the spread of the late arrivals of the rising edge over all flop
# clock pins of one clock, so each clock gets its own figure.
set max_skew 100e-12
foreach clock {core_clk ring_clk} {
  lassign [lindex $arrivals($clock) 0] early_pin earliest
  lassign [lindex $arrivals($clock) end] late_pin latest
  result [expr {$latest - $earliest <= $max_skew}] \
    "skew $corner: $clock [ps [expr {$latest - $earliest}]] ps, spread of late clock arrivals over [llength $arrivals($clock)] flops,\
 [get_full_name $early_pin] to [get_full_name $late_pin] (limit [ps $max_skew] ps)"
}

# slice port budgets in each position, last because they change the derates
source scripts/check_port_budgets.tcl

puts ""
foreach line $results {
  if {$estimate} {
    regsub {^\S+} $line ESTIMATE line
  }
  puts $line
}
if {$estimate} {
  puts "ESTIMATE flat timing $corner: parasitics estimated or missing, not a sign-off result"
  exit 2
}
exit [expr {$failures ? 1 : 0}]
