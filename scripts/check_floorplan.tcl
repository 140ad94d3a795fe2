# Holds a placed hmb_slice ($CHECK_DB) and the flow's settings to the plan's
# floorplan and scan targets. Run in openroad, exits with 1 on any failure.

set input $::env(CHECK_DB)
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# targets from the plan
set max_utilization 54.0
set min_channel 7.0
set max_channel 8.0
set min_logic_gap 20.0
set macro_orientation MY
set pin_layer M4
set supply_pin_layer M5
set scan_chains 8

# flow settings against the locked routing limits
source flow/hmb_slice/setup.tcl
set limits [read [set file [open signoff/hmb_slice.limits.toml]]]
close $file
if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer]} {
  fail "settings: no top_layer in signoff/hmb_slice.limits.toml"
  set top_layer none
}
if {$max_layer eq $top_layer} {
  pass "routing: flow's top layer $max_layer equals the locked top_layer"
} else {
  fail "routing: flow's top layer $max_layer, locked top_layer $top_layer"
}

# database
set corners {SS}
source flow/common/platform.tcl
read_db $input
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $max_layer] getRoutingLevel]

# Outline
lassign $die_area x0 y0 x1 y1
if {abs([microns [$die dx]] - ($x1 - $x0)) < 0.001 && abs([microns [$die dy]] - ($y1 - $y0)) < 0.001} {
  pass "outline: [microns [$die dx]] x [microns [$die dy]] um"
} else {
  fail "outline: [microns [$die dx]] x [microns [$die dy]] um, the plan has [expr {$x1 - $x0}] x [expr {$y1 - $y0}]"
}

# Macros: one row along the north edge from the west edge, mirrored so that
# their pins face the east edge, with pin channels between them
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lmap entry [lsort -integer -index 0 $macros] {lindex $entry 1}]
if {[llength $macros] != 5} {
  fail "macros: [llength $macros] found, the plan has 5"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set previous ""
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ne $macro_orientation} {
    fail "macros: $name is [$inst getOrient], pins must face the spine ($macro_orientation)"
  }
  if {[$core yMax] - [$box yMax] >= $row_height} {
    fail "macros: $name is [microns [expr {[$core yMax] - [$box yMax]}]] um below the core's north edge"
  }
  if {$previous eq ""} {
    if {[$box xMin] != [$core xMin]} {
      fail "macros: the first macro $name is not on the core's west edge"
    }
  } else {
    set channel [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
    if {$channel < $min_channel || $channel > $max_channel} {
      fail "macros: channel of $channel um between [$previous getName] and $name"
    }
  }
  set previous $inst
}
if {[llength $macros]} {
  set row_x1 [[[lindex $macros end] getBBox] xMax]
  set row_y0 [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
  set gap [microns [expr {[$core xMax] - $row_x1}]]
  if {$gap >= $min_logic_gap} {
    pass "macros: $gap um of logic between the macro row and the east edge"
  } else {
    fail "macros: only $gap um between the last macro and the east edge"
  }
}

# Keep-outs: a hard placement blockage covers the macro row, its channels
# and a halo below it, and once cells are legalized none lies there. Global
# placement may still leave cells over it, which legalization moves out.
if {[llength $macros]} {
  set halo_dbu [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= [$core xMin] && [$box xMax] >= $row_x1 + $halo_dbu
        && [$box yMin] <= $row_y0 - $halo_dbu && [$box yMax] >= [$core yMax]} {
      set blocked 1
    }
  }
  if {$blocked} {
    pass "keep-outs: a hard blockage covers the macro row, its channels and halo"
  } else {
    fail "keep-outs: no hard placement blockage covers the macro row"
  }

  set site [[lindex [$block getRows] 0] getSite]
  set legal 1
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
      set legal 0
    }
    if {[$box xMin] < $row_x1 + $halo_dbu && [$box yMax] > $row_y0 - $halo_dbu} {
      lappend intruders [$inst getName]
    }
  }
  if {!$legal} {
    pass "keep-outs: cells not legalized yet ([llength $intruders] over the macro row)"
  } elseif {[llength $intruders]} {
    fail "keep-outs: [llength $intruders] cells in the macro row, first [lindex $intruders 0]"
  } else {
    pass "keep-outs: the macro row and its channels hold no cells"
  }
}

# Utilization of the core by cells and macros
set area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$inst getPlacementStatus] eq "NONE"} {
    incr unplaced
  }
}
set utilization [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
if {$utilization <= $max_utilization} {
  pass [format "utilization: %.1f%% (target %.0f%%)" $utilization $max_utilization]
} else {
  fail [format "utilization: %.1f%%, over the target of %.0f%%" $utilization $max_utilization]
}
if {$unplaced} {
  fail "placement: $unplaced instances are not placed"
}

# Pins: every signal pin on M4 on the east edge, one contiguous segment per
# interface. Supply pins on M5 only.
set east_pins {}
set misplaced {}
foreach term [$block getBTerms] {
  set pins [$term getBPins]
  if {[$term getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          lappend misplaced "[$term getName] on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  if {[llength $pins] != 1} {
    lappend misplaced "[$term getName] has [llength $pins] pins"
    continue
  }
  set boxes [[lindex $pins 0] getBoxes]
  set box [lindex $boxes 0]
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend misplaced "[$term getName] is not placed"
  } elseif {[[$box getTechLayer] getName] ne $pin_layer} {
    lappend misplaced "[$term getName] on [[$box getTechLayer] getName]"
  } elseif {[$box xMax] != [$die xMax] || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
    lappend misplaced "[$term getName] is not on the east edge"
  } else {
    if {![regexp {^(t2s_[a-z]+|s2t_[a-z]+|ring_in|ring_out|scan)_} [$term getName] -> interface]} {
      set interface [$term getName]
    }
    lappend east_pins [list [$box yMin] [$box yMax] $interface [$term getName]]
  }
}
if {[llength $misplaced]} {
  fail "pins: [llength $misplaced] misplaced, first [lindex $misplaced 0]"
}
set east_pins [lsort -integer -index 0 $east_pins]
set seen {}
set last_interface ""
set last_top -1
foreach pin $east_pins {
  lassign $pin bottom top interface name
  if {$bottom <= $last_top} {
    fail "pins: $name overlaps the pin below it"
  }
  if {$interface ne $last_interface} {
    if {[dict exists $seen $interface]} {
      fail "pins: $interface is split into more than one segment"
    }
    dict set seen $interface 1
  }
  set last_interface $interface
  set last_top $top
}
if {![llength $misplaced]} {
  pass "pins: [llength $east_pins] signal pins on $pin_layer on the east edge in [dict size $seen] segments"
}

# Routing layers: no wire of any net above the top layer
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$net getName]
      }
    }
  }
}
if {[llength $high]} {
  fail "routing: [llength [lsort -unique $high]] nets have wires above $max_layer, first [lindex $high 0]"
} else {
  pass "routing: no wire above $max_layer"
}

# Scan: every flop is a scan flop with its enable from scan_en, and either
# every scan input is still tied low (before stitching) or the flops form
# the planned chains from scan_in[k] to scan_out[k].
proc source_net {net} {
  # follows buffers back to the net's source
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set scan_enable [$block findNet scan_en]
set flops {}
set plain {}
set bad_enable {}
set tied 0
set stitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    lappend plain [$inst getName]
  }
  if {![string match SDF* $master]} {
    continue
  }
  lappend flops $inst
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || [source_net $enable] ne $scan_enable} {
    lappend bad_enable [$inst getName]
  }
  set scan_input [[$inst findITerm SI] getNet]
  set tie 0
  if {$scan_input ne "NULL"} {
    foreach iterm [$scan_input getITerms] {
      if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tie 1
      }
    }
  }
  if {$tie} {
    incr tied
  } else {
    incr stitched
  }
}
if {[llength $plain]} {
  fail "scan: [llength $plain] flops without scan, first [lindex $plain 0]"
}
if {![llength $flops]} {
  fail "scan: no scan flops"
}
if {[llength $bad_enable]} {
  fail "scan: [llength $bad_enable] scan enables not driven from scan_en, first [lindex $bad_enable 0]"
}
if {![llength $plain] && ![llength $bad_enable] && [llength $flops]} {
  pass "scan: [llength $flops] scan flops, enables from scan_en"
}

if {$stitched == 0 && [llength $flops]} {
  pass "scan: chains not stitched yet, all $tied scan inputs tied low"
} elseif {$tied > 0} {
  fail "scan: $stitched scan inputs stitched and $tied still tied low"
} else {
  # walk each chain back from scan_out[k] to scan_in[k]
  set on_chain 0
  set lengths {}
  for {set k 0} {$k < $scan_chains} {incr k} {
    set term [$block findBTerm "scan_out\[$k\]"]
    set length 0
    set net [expr {$term eq "NULL" ? "NULL" : [source_net [$term getNet]]}]
    set reached_input 0
    while {$net ne "NULL" && $length <= [llength $flops]} {
      set flop ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"} {
          set flop [$iterm getInst]
        }
      }
      if {$flop eq ""} {
        set reached_input [expr {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$k\]"] >= 0}]
        break
      }
      incr length
      set net [source_net [[$flop findITerm SI] getNet]]
    }
    if {!$reached_input} {
      fail "scan: chain $k does not run from scan_in\[$k\] to scan_out\[$k\]"
    }
    lappend lengths $length
    incr on_chain $length
  }
  if {$on_chain != [llength $flops]} {
    fail "scan: $on_chain flops on the chains, [llength $flops] scan flops"
  } else {
    pass "scan: $scan_chains chains of [join $lengths {, }] flops"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures on $input"
  exit 1
}
puts "check_floorplan: pass on $input"
