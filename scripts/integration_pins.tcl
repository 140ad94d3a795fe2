# Die pin table of a finished hmb_top, as reStructuredText (openroad)

proc stop {message} {
  puts stderr "integration pins: $message"
  exit 1
}

if {![info exists ::env(TOP_ODB)] || ![file readable $::env(TOP_ODB)]} {
  stop "TOP_ODB must name a readable hmb_top database"
}
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
if {[$block getName] ne "hmb_top"} {
  stop "$::env(TOP_ODB) holds [$block getName], not hmb_top"
}
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# signal pins by interface
set channels {fab_req fab_rsp m2s_req m2s_rwd m2s_birsp s2m_ndr s2m_drs s2m_bisnp ring_in ring_out}
set groups {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    stop "$name has no pin"
  }
  set group [regsub {\[\d+\]$} $name ""]
  foreach channel $channels {
    if {[string match ${channel}_* $name]} {
      set group ${channel}_*
      break
    }
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$y > $die_height - 1.0} {
    set edge north
    set along $x
  } elseif {$y < 1.0} {
    set edge south
    set along $x
  } elseif {$x < 1.0} {
    set edge west
    set along $y
  } elseif {$x > $die_width - 1.0} {
    set edge east
    set along $y
  } else {
    stop "$name lies inside the die at $x $y um"
  }
  set place [list $edge [[$box getTechLayer] getName]]
  if {[dict exists $groups $group place] && [dict get $groups $group place] ne $place} {
    stop "$group lies on [dict get $groups $group place] and $place"
  }
  dict set groups $group place $place
  dict update groups $group entry {
    dict lappend entry positions $along
    dict incr entry [string tolower [$bterm getIoType]]
  }
}

# rows along each edge, from its low end
set rows {}
dict for {group entry} $groups {
  lassign [dict get $entry place] edge layer
  set positions [lsort -real [dict get $entry positions]]
  set steps {}
  foreach a [lrange $positions 0 end-1] b [lrange $positions 1 end] {
    dict incr steps [format %.3f [expr {$b - $a}]]
  }
  set step -
  if {[dict size $steps]} {
    set step [lindex [lsort -stride 2 -index 1 -integer -decreasing $steps] 0]
  }
  set window [format %.3f [lindex $positions 0]]
  if {[llength $positions] > 1} {
    append window [format " to %.3f" [lindex $positions end]]
  }
  set inputs [expr {[dict exists $entry input] ? [dict get $entry input] : 0}]
  set outputs [expr {[dict exists $entry output] ? [dict get $entry output] : 0}]
  lappend rows [list [lsearch {north south west east} $edge] [lindex $positions 0] $edge $group $layer \
    $inputs $outputs $window $step]
}

puts ".. list-table:: Die signal pins, read from [file tail $::env(TOP_ODB)]"
puts "   :header-rows: 1"
puts ""
puts "   * - edge"
foreach title {ports layer in out "window along the edge (um)" "step (um)"} {
  puts "     - $title"
}
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  lassign $row order start edge group layer inputs outputs window step
  puts "   * - $edge"
  puts "     - ``$group``"
  foreach value [list $layer $inputs $outputs $window $step] {
    puts "     - $value"
  }
}
