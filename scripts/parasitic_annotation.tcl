# Drivers left without parasitics after read_spef, for the own timing checks

# Every driver with a load must have parasitics. A name that the SPEF and
# the netlist spell differently leaves its net unannotated, and so does an
# instance named like a net, whose internal nodes (NET:1) the reader then
# takes for pins of that instance. Outputs that drive nothing (the tree
# builder's dummy loads, spare outputs) have no parasitics to read, and tie
# cells never switch, so both are left out.
proc has_loads {pin} {
  set loads 0
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      set loads 1
      break
    }
  }
  $edges finish
  return $loads
}

# Returns {unannotated partial first}: the counts of loaded drivers without
# parasitics and with only part of their net, and the first one's name.
proc unannotated_drivers {} {
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set missing {}
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
      set section [expr {$partial eq "" ? "unannotated" : "partial"}]
    } elseif {$section ne "" && [regexp {^ (\S.*)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      set port [get_ports -quiet $name]
      if {$pin ne ""} {
        if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
          continue
        }
      } elseif {$port ne ""} {
        set pin [sta::get_port_pin $port]
      } else {
        error "the parasitic annotation report names $name, which is no pin"
      }
      if {[has_loads $pin]} {
        dict lappend missing $section $name
      }
    }
  }
  if {$section eq ""} {
    error "cannot read the parasitic annotation report"
  }
  set counts {}
  foreach section {unannotated partial} {
    lappend counts [expr {[dict exists $missing $section] ? [llength [dict get $missing $section]] : 0}]
  }
  return [list {*}$counts [lindex [concat {*}[dict values $missing]] 0]]
}
