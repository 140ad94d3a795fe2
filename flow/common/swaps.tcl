# Threshold swaps on a routed level, shared by the ECO round (eco.tcl) and
# the ECO route (eco_route.tcl). A swap between flavours keeps a cell's
# footprint, its pins and every wire, so a routed level needs no further
# routing after it. The swaps act on the open block, timed with the
# parasitics loaded by the caller; each line printed starts with $label.

# The cell outputs of a path's data part, each as {pin cell}, from the
# endpoint back to the startpoint, out of a list that starts with the
# startpoint and then holds the path's pins from the endpoint back. The
# pins beyond the startpoint belong to the launching clock tree, whose
# buffers keep their flavour.
proc data_outputs {pins} {
  set start [lindex $pins 0]
  set outputs {}
  foreach pin [lrange $pins 1 end] {
    if {[get_property $pin direction] eq "output" && [get_cells -quiet -of_objects $pin] ne ""} {
      lappend outputs [list $pin [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
    }
    if {$pin eq $start} {
      break
    }
  }
  return $outputs
}

# The pins of the worst path to each endpoint under a slack, for setup
# (max) or hold (min), each list starting with the path's startpoint. The
# paths are read in full first, since a slack query or a swap starts a new
# search, which frees them.
proc path_pins_under {delay slack} {
  set path_pins {}
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $slack -group_path_count 500 -endpoint_path_count 1] {
    lappend path_pins [list [get_property $path_end startpoint] {*}[[$path_end path] pins]]
  }
  return $path_pins
}

# Gives each cell of a list of {cell master} pairs its new master, and
# returns the pairs without repeats.
proc swap_masters {chosen} {
  set chosen [lsort -unique $chosen]
  foreach choice $chosen {
    lassign $choice inst master
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  return $chosen
}

# Each of the given cells that has a faster flavour takes the next one.
# Returns how many were swapped.
proc faster_drivers {drivers} {
  set flavour_next {R L L SL}
  set swapped 0
  foreach inst [lsort -unique $drivers] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour] || $flavour eq "SL"} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $stem[dict get $flavour_next $flavour]]
    incr swapped
  }
  return $swapped
}

# Setup, slew, clock slew and hold swaps, in that order.
proc threshold_swaps {label} {
  global macros

  # Setup. Each cell on a path under the margin takes the next faster
  # flavour, which keeps its footprint and its wires. repair_timing with only
  # threshold swaps allowed still upsized five cells on the eighth build, and
  # so forced a second detailed route of 85 min. The margin covers the drift
  # from the flow's timing to sign-off's, which read the scan_out ports about
  # 10 ps later.
  set setup_margin 20
  set flavour_next {R L L SL}
  for {set round 1} {$round <= 4} {incr round} {
    set path_pins [path_pins_under max $setup_margin]
    set chosen {}
    foreach pins $path_pins {
      foreach output [data_outputs $pins] {
        lassign $output pin inst
        if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem flavour]} {
          lappend chosen [list $inst $stem[dict get $flavour_next $flavour]]
        }
      }
    }
    set chosen [swap_masters $chosen]
    puts "$label: setup round $round, [llength $path_pins] paths under $setup_margin ps, [llength $chosen] cells swapped"
    if {[llength $chosen] == 0} {
      break
    }
  }

  # Slew. The driver of each net over the limit takes the next faster flavour.
  # The limit is lowered by a tenth for these rounds, so that drivers near it
  # take a faster flavour too. On the seventh build this swapped six more
  # drivers; the one pin over the limit, at 287.5 ps after a route far longer
  # than its global route, stayed there, since its driver has no faster form.
  set_max_transition 225 [current_design]
  for {set round 1} {$round <= 2} {incr round} {
    sta::with_output_to_variable slew_report {
      report_check_types -max_slew -violators
    }
    set drivers {}
    foreach line [split $slew_report "\n"] {
      if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin_name]} {
        continue
      }
      set net [get_nets -of_objects [get_pins $pin_name]]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      }
    }
    set swapped [faster_drivers $drivers]
    puts "$label: slew round $round, $swapped drivers swapped"
  }
  set_max_transition 250 [current_design]

  # Clock slew. Sign-off holds the flops' clock pins to 60 ps at the typical
  # corner. The driver of a clock net with a flop over 57 ps there takes the
  # next faster flavour.
  set clock_slew_limit 57
  for {set round 1} {$round <= 2} {incr round} {
    set drivers {}
    foreach pin [all_registers -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
        continue
      }
      # the capture runs its body in a scope of its own
      set ::slew_pin $pin
      sta::with_output_to_variable slew_line {
        report_slews -scenes TT $::slew_pin
      }
      if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $slew_line -> rise fall]} {
        error "$label: no slew for [get_full_name $pin]: $slew_line"
      }
      if {max($rise, $fall) <= $clock_slew_limit} {
        continue
      }
      set net [get_nets -of_objects $pin]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      }
    }
    set swapped [faster_drivers $drivers]
    puts "$label: clock slew round $round, $swapped drivers swapped"
  }

  # Hold. A cell on a path that misses hold takes the next slower flavour,
  # where its setup slack allows.
  set flavour_slower {SL L L R}
  for {set round 1} {$round <= 3} {incr round} {
    set path_pins [path_pins_under min 0]
    set chosen {}
    foreach pins $path_pins {
      foreach output [data_outputs $pins] {
        lassign $output pin inst
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem flavour] || [get_property $pin slack_max] < 40} {
          continue
        }
        lappend chosen [list $inst $stem[dict get $flavour_slower $flavour]]
        break
      }
    }
    set chosen [swap_masters $chosen]
    set swapped [llength $chosen]
    puts "$label: hold round $round, $swapped cells swapped"
    if {$swapped == 0} {
      break
    }
  }
}
