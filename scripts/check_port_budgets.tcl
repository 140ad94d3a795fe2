# Slice port budgets in each of the eight positions, sourced by flat_timing.tcl

# The slice is signed off with its port delays counted from the mean clock
# arrival at its registers, midway between early and late, so each position
# is judged here on its own mean. The clock derate is set to 1, which makes
# every clock arrival its own mean, and OCV on the trees is left to the flat
# checks. A flat netlist has no timing point at a slice pin, so the top's
# part takes in the whole port net:
#   input   arrival at the slice's first cells on the net, less the mean
#   output  mean + period - setup uncertainty - required time at the slice's
#           driver of the net (for hold, mean + hold uncertainty - required)
# It must be at most the -max delay at SS and at least the -min delay at FF.
# Only paths launched by the budget's own clock count.

set slice_sdc [expr {[info exists ::env(SLICE_SDC)] ? $::env(SLICE_SDC) : "constraints/hmb_slice_func.sdc"}]
if {![file readable $slice_sdc]} {
  stop "port budgets: slice constraints $slice_sdc are missing"
}
set side [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]

# budgets, period and uncertainty as the slice constraints give them
set file [open $slice_sdc]
set budgets {}
foreach line [split [read $file] \n] {
  if {[regexp {^create_clock -name (\S+) -period (\S+) } $line -> clock period]} {
    set periods($clock) [expr {$period * 1e-12}]
  } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) \[all_clocks\]$} $line -> kind value]} {
    set uncertainty($kind) [expr {$value * 1e-12}]
  } elseif {[regexp {^set (\w+) \[at_mean_arrival (\S+)\]$} $line -> name clock]} {
    set references($name) $clock
  } elseif {[regexp {^set (\w+) \[get_ports (?:-filter "[^"]*" )?\{([^\}]*)\}\]$} $line -> name patterns]} {
    set port_sets($name) $patterns
  } elseif {[regexp {^set_(input|output)_delay } $line]} {
    if {![regexp {^set_(input|output)_delay \{\*\}\$(\w+) -(min|max) (\S+) \$(\w+)$} $line -> direction reference bound value ports]
        || ![info exists references($reference)] || ![info exists port_sets($ports)]} {
      stop "port budgets: cannot read '$line' in $slice_sdc"
    }
    set clock $references($reference)
    dict set budgets "$clock $direction" patterns $port_sets($ports)
    dict set budgets "$clock $direction" $bound [expr {$value * 1e-12}]
  }
}
close $file
if {![dict size $budgets] || ![info exists uncertainty(setup)] || ![info exists uncertainty(hold)]} {
  stop "port budgets: no port budgets or clock uncertainty in $slice_sdc"
}
dict for {group budget} $budgets {
  if {![dict exists $budget min] || ![dict exists $budget max] || ![info exists periods([lindex $group 0])]} {
    stop "port budgets: $group of $slice_sdc lacks a min or max delay or its clock's period"
  }
}

# Every other flat result must be in by now, because this changes them.
set_timing_derate -clock -early 1.0
set_timing_derate -clock -late 1.0

# mean clock arrival of each slice
foreach clock [lsort -unique [lmap group [dict keys $budgets] {lindex $group 0}]] {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![regexp {^u_slice_(\d+)/} $name -> slice] || $name in $macro_names} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      stop "port budgets: no clock arrival at $name"
    }
    lappend clock_arrivals($clock,$slice) [expr {($early + $late) / 2 * 1e-12}]
  }
}

# A search with -through, as in report_checks, leaves the required times to
# be found again.
sta::find_requireds

# Paths at a pin launched by the clock, as {rise_fall arrival required}
proc clock_paths {pin clock side} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach rise_fall {rise fall} {
    set paths [$vertex path_iterator $rise_fall $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> launch] || $launch ne $clock} {
        continue
      }
      lappend found [list $rise_fall [$path arrival] [$path required]]
    }
    $paths finish
  }
  return $found
}

# A false or unconstrained path has an infinite required time.
proc timed {required} {
  return [expr {abs($required) < 1.0}]
}

proc extreme {side values} {
  return [tcl::mathfunc::$side {*}$values]
}

# Whether the top's part a is worse than b, or b is not there yet
proc worse {side a b} {
  return [expr {$b eq "" || ($side eq "max" ? $a > $b : $a < $b)}]
}

# The top's part of one slice pin, or "" when no timed path crosses it.
proc top_part {slice hier_pin clock direction side mean} {
  set inside {}
  set outside {}
  set pins [$hier_pin connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf]} {
      if {[string match u_slice_$slice/* [get_full_name $pin]]} {
        lappend inside $pin
      } else {
        lappend outside $pin
      }
    }
  }
  $pins finish

  set parts {}
  if {$direction eq "input"} {
    foreach pin $inside {
      if {[$pin is_load]} {
        foreach path [clock_paths $pin $clock $side] {
          lassign $path rise_fall arrival required
          if {[timed $required]} {
            lappend parts [expr {$arrival - $mean}]
          }
        }
      }
    }
  } else {
    set driver [lindex [lmap pin $inside {if {[$pin is_driver]} {set pin} else continue}] 0]
    if {$driver eq ""} {
      return ""
    }
    foreach rise_fall {rise fall} {
      set driven($rise_fall) {}
    }
    foreach path [clock_paths $driver $clock $side] {
      lappend driven([lindex $path 0]) [lindex $path 1]
    }
    foreach pin $outside {
      if {![$pin is_load]} {
        continue
      }
      set paths [clock_paths $pin $clock $side]
      foreach rise_fall {rise fall} {
        set loaded($rise_fall) {}
      }
      foreach path $paths {
        lappend loaded([lindex $path 0]) [lindex $path 1]
      }
      foreach path $paths {
        lassign $path rise_fall arrival required
        if {![timed $required] || ![llength $driven($rise_fall)]} {
          continue
        }
        set wire [expr {[extreme $side $loaded($rise_fall)] - [extreme $side $driven($rise_fall)]}]
        set at_driver [expr {$required - $wire}]
        if {$side eq "max"} {
          lappend parts [expr {$mean + $::periods($clock) - $::uncertainty(setup) - $at_driver}]
        } else {
          lappend parts [expr {$mean + $::uncertainty(hold) - $at_driver}]
        }
      }
    }
  }
  if {![llength $parts]} {
    return ""
  }
  return [extreme $side $parts]
}

# one table per clock and direction, a row per position
set worst_pins {}
dict for {group budget} $budgets {
  lassign $group clock direction
  set limit [dict get $budget $side]
  set bound [expr {$side eq "max" ? "at most" : "at least"}]
  puts ""
  puts "port budgets $corner: $clock ${direction}s, $check, top's part $bound [ps $limit] ps"
  puts [format "  %-10s %10s %10s %7s  %s" slice "mean, ps" "part, ps" pins "worst pin"]
  set misses 0
  set worst_part ""
  for {set slice 0} {$slice < $slices} {incr slice} {
    if {![info exists clock_arrivals($clock,$slice)]} {
      stop "port budgets $corner: no flop of u_slice_$slice is clocked by $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}$clock_arrivals($clock,$slice)] / [llength $clock_arrivals($clock,$slice)]}]
    set pins {}
    foreach pattern [dict get $budget patterns] {
      lappend pins {*}[get_pins -quiet u_slice_$slice/$pattern -filter "direction == $direction"]
    }
    set timed 0
    set part ""
    set name ""
    foreach pin $pins {
      set value [top_part $slice $pin $clock $direction $side $mean]
      if {$value ne ""} {
        incr timed
        if {[worse $side $value $part]} {
          set part $value
          set name [get_full_name $pin]
        }
      }
    }
    puts [format "  %-10s %10s %10s %7s  %s" u_slice_$slice [ps $mean] [expr {$part eq "" ? "-" : [ps $part]}] \
            $timed/[llength $pins] $name]

    if {$part eq ""} {
      incr misses
      result 0 "port budget $corner: u_slice_$slice $clock ${direction}s, no timed path across [llength $pins] pins"
    } else {
      if {[worse $side $part $limit]} {
        incr misses
        result 0 "port budget $corner: u_slice_$slice $clock ${direction}s, top's part [ps $part] ps at $name\
 ($check budget $bound [ps $limit] ps)"
      }
      if {[worse $side $part $worst_part]} {
        set worst_part $part
        set worst_name $name
      }
    }
  }
  if {$worst_part ne ""} {
    lappend worst_pins $worst_name
  }
  if {!$misses} {
    result 1 "port budget $corner: $clock ${direction}s in $slices positions, top's part [ps $worst_part] ps at $worst_name\
 ($check budget $bound [ps $limit] ps)"
  }
}

# paths through the worst pin of each table
foreach name $worst_pins {
  report_checks -path_delay $side -through [get_pins $name] -format full_clock_expanded -digits 1
}
