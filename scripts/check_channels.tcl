# Channels between slice rows in the hmb_top database (openroad)

set input $::env(CHECK_DB)
set max_channel 12.0
set slices 8

if {![file readable $input]} {
  puts "FAIL channels: $input is missing"
  exit 1
}
read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hmb_slice"} {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      puts "FAIL channels: [$inst getName] is not placed"
      exit 1
    }
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $boxes] != $slices} {
  puts "FAIL channels: [llength $boxes] slice instances in $input, the floorplan has $slices"
  exit 1
}

# A channel is the gap between a slice and the next one above it in the
# same column, that is with overlapping x ranges. The spine between the
# columns is not a channel.
set channels {}
foreach lower $boxes {
  lassign $lower name x0 y0 x1 y1
  set above ""
  foreach upper $boxes {
    lassign $upper other u0 v0 u1 v1
    if {$other eq $name || $u0 >= $x1 || $x0 >= $u1 || $v0 < $y0} {
      continue
    }
    if {$above eq "" || $v0 < [lindex $above 2]} {
      set above $upper
    }
  }
  if {$above ne ""} {
    lappend channels [list [expr {([lindex $above 2] - $y1) / double($dbu)}] $name [lindex $above 0]]
  }
}
if {[llength $channels] != $slices - 2} {
  puts "FAIL channels: [llength $channels] channels between slice rows, two columns of four have [expr {$slices - 2}]"
  exit 1
}

set channels [lsort -real -index 0 $channels]
lassign [lindex $channels 0] narrowest low_lower low_upper
lassign [lindex $channels end] widest lower upper
set line [format "channels: %d between slice rows, %.2f to %.2f um, widest between %s and %s, limit %.0f um" \
            [llength $channels] $narrowest $widest $lower $upper $max_channel]
if {$narrowest <= 0} {
  puts [format "FAIL channels: %s overlaps %s by %.2f um" $low_lower $low_upper [expr {-$narrowest}]]
  exit 1
}
if {$widest <= $max_channel} {
  puts "PASS $line"
  exit 0
}
puts "FAIL $line"
exit 1
