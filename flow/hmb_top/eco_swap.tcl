# hmb_top ECO round after the ECO route: threshold swaps only, on extracted
# parasitics at the slow and the fast corner ($CORNERS). A swap between the
# R and L flavours keeps the cell's footprint, its pins and every wire, so
# the routed top needs no further routing. On the twelfth build the ECO
# route moved setup from +21.3 to -6.4 ps and hold at FF from +3.0 to
# -19.4 ps against the ECO's estimate.
source flow/hmb_top/setup.tcl
set build $::env(BUILD_DIR)
file mkdir $build/reports
read_db $build/5_3_eco.odb
set block [ord::get_db_block]

source flow/hmb_top/libs.tcl
set ::clock_tree_built 1
source $platform_dir/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_4_swap.spef
foreach corner $corners {
  read_spef -corner $corner $build/5_4_swap.spef
}

# the ECO's constraints, with hold timed across the clocks as in shift
# mode, read once the parasitics are in, so that the port delays count from
# the register nearest the mean clock arrival with them (see eco.tcl)
read_sdc $build/5_3_eco.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

proc swap_summary {stage} {
  global build
  set file [open $build/reports/${stage}_summary.txt w]
  foreach corner $::corners {
    puts $file [format "%s setup wns %.1f ps, hold wns %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  }
  sta::with_output_to_variable slews {
    report_check_types -max_slew -max_capacitance -violators
  }
  puts $file "slew and capacitance violators: [llength [regexp -all -inline {\(VIOLATED\)} $slews]]"
  close $file
  puts [exec cat $build/reports/${stage}_summary.txt]
}
swap_summary 5_4_swap_before

# Cells of a path's data part that can take the other flavour, from the
# endpoint back. The path's pins run on through the launching clock tree,
# whose buffers must keep their flavour, so the walk ends at the startpoint.
proc path_cells {path_end from} {
  set cells {}
  set start [get_property $path_end startpoint]
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] eq "output" && [get_cells -quiet -of_objects $pin] ne ""} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[regexp "^(.*_ASAP7_75t_)$from\$" [[$inst getMaster] getName] -> stem]} {
        lappend cells [list $inst $pin $stem]
      }
    }
    if {$pin eq $start} {
      break
    }
  }
  return $cells
}

proc swap {choices flavour} {
  foreach choice [lsort -unique $choices] {
    lassign $choice inst stem
    $inst swapMaster [[ord::get_db] findMaster $stem$flavour]
    dict set ::swap_masters [$inst getName] $stem$flavour
  }
  return [llength [lsort -unique $choices]]
}
set swap_masters {}

# Setup: every R cell on a path under the margin takes the L flavour.
set setup_margin 10
for {set round 1} {$round <= 3} {incr round} {
  set choices {}
  set paths 0
  foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1] {
    incr paths
    foreach cell [path_cells $path_end R] {
      lassign $cell inst pin stem
      lappend choices [list $inst $stem]
    }
  }
  set swapped [swap $choices L]
  puts "eco swap: setup round $round, $paths paths under $setup_margin ps, $swapped cells to L"
  if {$swapped == 0} {
    break
  }
}

# Hold: on each path under the margin, the L cell nearest the endpoint whose
# output keeps 40 ps of setup slack takes the R flavour.
set hold_margin 2
for {set round 1} {$round <= 3} {incr round} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 2000 -endpoint_path_count 1] {
    lappend candidates [path_cells $path_end L]
  }
  set choices {}
  foreach cells $candidates {
    foreach cell $cells {
      lassign $cell inst pin stem
      if {[get_property $pin slack_max] >= 40} {
        lappend choices [list $inst $stem]
        break
      }
    }
  }
  set swapped [swap $choices R]
  puts "eco swap: hold round $round, [llength $candidates] paths under $hold_margin ps, $swapped cells to R"
  if {$swapped == 0} {
    break
  }
}

# Slice port budgets at SS
# The slices are signed off with their port delays counted from the mean
# clock arrival at their registers. The top's part of an input is its
# latest arrival at the slice pin less that mean; of an output, the mean
# plus the period less the setup uncertainty and the latest required time
# at the slice pin. The budgets (300 and 220 ps) lie far below what the
# top gives, and the seventeenth build's worst parts were 716.6 ps on
# inputs and 640.3 ps on outputs, against 698.5 and 614.4 ps on the
# sixteenth. Here they are read with the clock derates at 1, as the flat
# check does, and the mean as the arrival at the slice's clock pin plus the
# slices' mean clock latency behind it, 212.7 ps at SS: the flat check's
# figures less those of this reading on the seventeenth build, which agreed
# within 1 ps in all eight positions. With the derates at 1 a clock pin's
# latest arrival over the two corners is its arrival at SS. The R cells on
# the worst path through each pin over the target take the L flavour, where
# they keep 20 ps of hold slack at FF. The hold rounds above have been made
# by then.
set slice_mean_latency 212.7
set budget_targets {input 680 output 600}
proc budget_parts {} {
  global slice_mean_latency
  set_timing_derate -clock -early 1.0
  set_timing_derate -clock -late 1.0
  sta::find_requireds
  set parts {}
  foreach clock_pin [get_pins u_slice_*/core_clk] {
    set slice [get_name [get_cells -of_objects $clock_pin]]
    set mean [expr {[get_property $clock_pin arrival_max_rise] + $slice_mean_latency}]
    foreach pin [get_pins -quiet "$slice/t2s_* $slice/s2t_*"] {
      set direction [get_property $pin direction]
      set part ""
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        set slack [get_property $pin slack_max_$edge]
        if {![string is double -strict $arrival] || ![string is double -strict $slack] || abs($slack) > 1e6} {
          continue
        }
        set value [expr {$direction eq "input" ? $arrival - $mean : $mean + 1000 - 30 - ($arrival + $slack)}]
        if {$part eq "" || $value > $part} {
          set part $value
        }
      }
      if {$part ne ""} {
        lappend parts [list $pin $direction $part]
      }
    }
  }
  set_timing_derate -clock -early 0.95
  set_timing_derate -clock -late 1.05
  return $parts
}
proc budget_worst {parts} {
  set worst {input -1e9 output -1e9}
  foreach entry $parts {
    lassign $entry pin direction part
    if {$part > [dict get $worst $direction]} {
      dict set worst $direction $part
    }
  }
  return [format "inputs %.1f ps, outputs %.1f ps" [dict get $worst input] [dict get $worst output]]
}
for {set round 1} {$round <= 3} {incr round} {
  set parts [budget_parts]
  set choices {}
  set over 0
  foreach entry $parts {
    lassign $entry pin direction part
    if {$part <= [dict get $budget_targets $direction]} {
      continue
    }
    incr over
    set through [expr {$direction eq "input" ? "-to" : "-through"}]
    foreach path_end [find_timing_paths -path_delay max $through $pin -group_path_count 1 -endpoint_path_count 1] {
      foreach cell [path_cells $path_end R] {
        lassign $cell inst cell_pin stem
        if {[get_property $cell_pin slack_min] >= 20} {
          lappend choices [list $inst $stem]
        }
      }
    }
  }
  set swapped [swap $choices L]
  puts "eco swap: port budget round $round, [budget_worst $parts], $over pins over the targets, $swapped cells to L"
  if {$swapped == 0} {
    break
  }
}
puts "eco swap: port budgets after the swaps, [budget_worst [budget_parts]]"

# Slew: the R driver of each net over nine tenths of the limit takes the L
# flavour.
set_max_transition 225 [current_design]
sta::with_output_to_variable slew_report {
  report_check_types -max_slew -violators
}
set_max_transition 250 [current_design]
set choices {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[regexp {^(.*_ASAP7_75t_)R$} [[$inst getMaster] getName] -> stem]} {
      lappend choices [list $inst $stem]
    }
  }
}
puts "eco swap: slew, [swap $choices L] drivers to L"

swap_summary 5_4_swap_after

# Extraction re-encodes every wire of the database it reads. On the
# thirteenth build this database, written after it, carried 50,468 V1
# enclosure and some 9,000 corner spacing markers into sign-off, and 29 of
# its shapes did not reach the GDS. The swaps are therefore made again on a
# fresh copy of the routed database.
set routed [odb::dbDatabase_create]
odb::read_db $routed $build/5_3_eco.odb
set routed_block [[$routed getChip] getBlock]
dict for {name master} $swap_masters {
  [$routed_block findInst $name] swapMaster [$routed findMaster $master]
}
puts "eco swap: [dict size $swap_masters] cells swapped in the routed database"
odb::write_db $routed $build/5_4_swap.odb
