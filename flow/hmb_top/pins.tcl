# hmb_top pins: fabric on the north edge, link on the south edge, clocks,
# resets, ring and scan on the west edge. The power grid is in place, and no
# pin goes where a supply wire or via on its layer comes near the edge.
source flow/hmb_top/setup.tcl
set build $::env(BUILD_DIR)
file mkdir $build/reports
read_db $build/2_2_pdn.odb
set block [ord::get_db_block]
suppress_message PPL 70

# Bits in port order, each bus from bit 0 up.
proc port_bits {block patterns} {
  set buses {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> bus bit
    foreach pattern $patterns {
      if {[string match $pattern $bus]} {
        dict lappend buses $bus [list [expr {$bit eq "" ? 0 : $bit}] $name]
        break
      }
    }
  }
  set names {}
  foreach pattern $patterns {
    dict for {bus bits} $buses {
      if {[string match $pattern $bus]} {
        foreach bit [lsort -integer -index 0 $bits] {
          lappend names [lindex $bit 1]
        }
        dict unset buses $bus
      }
    }
  }
  return $names
}

proc track_pitch {layer direction} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$direction eq "x"} {
    return [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]]
  }
  return [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 2]]
}

proc track_offset {layer direction} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$direction eq "x"} {
    return [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 0]]
  }
  return [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 0]]
}

# Supply shapes on a layer within reach of an edge, as intervals along the
# edge in um, each widened by the clearance. A via counts by its whole
# outline if it has metal or a cut on that layer.
proc supply_intervals {layer_name edge reach clearance} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set level [$layer getRoutingLevel]
  set intervals {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          if {[[$via getBottomLayer] getRoutingLevel] > $level || [[$via getTopLayer] getRoutingLevel] < $level} {
            continue
          }
        } elseif {[$box getTechLayer] ne $layer} {
          continue
        }
        lassign [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $v}] x0 y0 x1 y1
        switch $edge {
          south { set near [expr {$y0 < $reach}]; set lo $x0; set hi $x1 }
          north { set near [expr {$y1 > [ord::dbu_to_microns [$die yMax]] - $reach}]; set lo $x0; set hi $x1 }
          west { set near [expr {$x0 < $reach}]; set lo $y0; set hi $y1 }
        }
        if {$near} {
          lappend intervals [list [expr {$lo - $clearance}] [expr {$hi + $clearance}]]
        }
      }
    }
  }
  return $intervals
}

proc blocked {position intervals} {
  foreach interval $intervals {
    if {$position >= [lindex $interval 0] && $position <= [lindex $interval 1]} {
      return 1
    }
  }
  return 0
}

# Positions for a line of pins from a start, one step apart, skipping the
# blocked ones; the step's sign gives the direction.
proc pin_positions {count start step intervals} {
  set positions {}
  set position $start
  while {[llength $positions] < $count} {
    if {![blocked $position $intervals]} {
      lappend positions $position
    }
    set position [expr {$position + $step}]
  }
  return $positions
}

# A pin reaches 0.3 um into the die. Supply shapes within 0.4 um of the edge
# keep the pins two tracks clear of their sides: at one track, six south
# pins beside an M5 VSS strap broke the router's M5 spacing on the tenth
# build, where the router's wire left the pin's end beside the strap.
set pin_length 0.3
set supply_reach 0.4

# North and south: one line of pins, centred on the die, requests west of
# the centre and responses east of it, so that southbound traffic keeps to
# the west half of the spine and northbound traffic to the east half.
set edge_pitch [track_pitch $edge_pin_layer x]
set edge_offset [track_offset $edge_pin_layer x]
set edge_step [expr {$pin_pitch_tracks * $edge_pitch}]
set edge_pin_size [list 0.024 $pin_length]
set counts {}
foreach {edge y patterns} [list \
  north $die_height {fab_req_* fab_rsp_*} \
  south 0 {m2s_req_* m2s_rwd_* m2s_birsp_* s2m_ndr_* s2m_drs_* s2m_bisnp_*}] {
  set names [port_bits $block $patterns]
  set intervals [supply_intervals $edge_pin_layer $edge $supply_reach [expr {2 * $edge_pitch + 0.012}]]
  # centred once without and once with the skipped places
  set span [expr {[llength $names] * $edge_step}]
  for {set pass 0} {$pass < 2} {incr pass} {
    set first [expr {round(($die_width - $span) / 2.0 / $edge_pitch) * $edge_pitch + $edge_offset}]
    set positions [pin_positions [llength $names] $first $edge_step $intervals]
    set span [expr {[lindex $positions end] - $first + $edge_step}]
  }
  foreach name $names x $positions {
    place_pin -pin_name $name -layer $edge_pin_layer -location [list $x $y] -pin_size $edge_pin_size -force_to_die_boundary -placed_status
  }
  lappend counts [list $edge $edge_pin_layer [llength $names] $first [lindex $positions end] \
    [expr {int($die_width / $edge_pitch)}] [expr {int($span / $edge_pitch)}]]
}

# West: core_clk in the middle of the channel between rows 2 and 3, where the
# H-tree trunk starts. The ring's inputs lie north of it, and the reset and
# scan pins and then the ring's outputs south, each group keeping four
# tracks clear of the clock. A west pin's wire runs east on M6 across the
# west slice, where the stacks down to the slice's supply pins leave M6 pads.
# Pins on a track that meets a pad had to jog at the die edge, and on the
# twelfth trial the edge's first column of global-route cells overflowed
# there (130 on M6 and M7, all 100 ring pins north of the clock). So the pins
# keep clear of every M6 supply shape across the west slices.
set west_pitch [track_pitch $west_pin_layer y]
set west_offset [track_offset $west_pin_layer y]
set west_step [expr {$west_pin_pitch_tracks * $west_pitch}]
set west_pin_size [list $pin_length 0.032]
set west_reach [expr {$slice_width + 2.0}]
set intervals [supply_intervals $west_pin_layer west $west_reach [expr {$west_pitch + 0.016}]]
set channel_middle [expr {$die_height - $band_height - 2 * $slice_height - 1.5 * $channel_height}]
set clock_y [expr {round(($channel_middle - $west_offset) / $west_pitch) * $west_pitch + $west_offset}]
if {[blocked $clock_y $intervals]} {
  error "core_clk pin at y $clock_y um lies on a supply shape"
}
place_pin -pin_name core_clk -layer $west_pin_layer -location [list 0 $clock_y] -pin_size $west_pin_size -force_to_die_boundary -placed_status
set north_names [port_bits $block {ring_clk ring_rst_n ring_in_*}]
set south_names [port_bits $block {core_rst_n scan_en scan_in scan_out ring_out_*}]
set north_positions [pin_positions [llength $north_names] [expr {$clock_y + 4 * $west_pitch}] $west_step $intervals]
set south_positions [pin_positions [llength $south_names] [expr {$clock_y - 4 * $west_pitch}] -$west_step $intervals]
foreach name [concat $north_names $south_names] y [concat $north_positions $south_positions] {
  place_pin -pin_name $name -layer $west_pin_layer -location [list 0 $y] -pin_size $west_pin_size -force_to_die_boundary -placed_status
}
set top [lindex $north_positions end]
set bottom [lindex $south_positions end]
lappend counts [list west $west_pin_layer [expr {[llength $north_names] + [llength $south_names] + 1}] $bottom $top \
  [expr {int($die_height / $west_pitch)}] [expr {int(($top - $bottom) / $west_pitch)}]]

# Every port must have a place, and every edge its tracks.
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: [lrange $unplaced 0 9]"
}
set report [open $build/reports/pins.txt w]
puts $report [format "%-6s %-5s %6s %10s %10s %12s %12s" edge layer pins from_um to_um edge_tracks span_tracks]
foreach line $counts {
  lassign $line edge layer pins from to edge_tracks span_tracks
  puts $report [format "%-6s %-5s %6d %10.3f %10.3f %12d %12d" $edge $layer $pins $from $to $edge_tracks $span_tracks]
  if {$span_tracks > $edge_tracks} {
    error "$edge edge: $pins pins do not fit on $edge_tracks tracks"
  }
}
close $report
puts [exec cat $build/reports/pins.txt]

write_db $build/2_floorplan.odb
