# Read back one level's LEF abstract and its Liberty models (openroad)

set design $::env(VIEW_DESIGN)
set folder $::env(HANDOFF_DIR)
set corners {ss tt ff}
set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc fail {message} {
  puts "FAIL handoff views $::design: $message"
  exit 1
}

# LEF abstract on the kit's technology
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set lef $folder/$design.lef
if {![file readable $lef]} {
  fail "$lef is missing"
}
if {[catch {read_lef $lef} message]} {
  fail "$lef: $message"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "$lef has no macro $design"
}
if {[$master getType] ne "BLOCK"} {
  fail "$lef: $design is of class [$master getType], not BLOCK"
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
if {$width <= 0 || $height <= 0} {
  fail "$lef: $design has no size"
}

set signal_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  set shapes 0
  foreach mpin [$mterm getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
  if {!$shapes} {
    fail "$lef: pin [$mterm getName] has no shape"
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    lappend signal_pins [$mterm getName]
  }
}
if {[lsort $supplies] ne {VDD VSS}} {
  fail "$lef: supply pins '$supplies', not VDD and VSS"
}
if {![llength $signal_pins]} {
  fail "$lef: $design has no signal pins"
}
set signal_pins [lsort $signal_pins]
# The timing model lists the supplies as plain input pins.
set lef_pins [lsort [concat $signal_pins $supplies]]

# Liberty of each corner, each with the same pins as the abstract
foreach corner $corners {
  set lib $folder/${design}_$corner.lib
  if {![file readable $lib]} {
    fail "$lib is missing"
  }
  if {[catch {read_liberty $lib} message]} {
    fail "$lib: $message"
  }
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {$cell eq ""} {
    fail "$lib has no cell $design in library ${design}_$corner"
  }

  set ports {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend ports [[$members next] name]
      }
      $members finish
    } else {
      lappend ports [$port name]
    }
  }
  $iterator finish
  set ports [lsort $ports]
  if {$ports ne $lef_pins} {
    set only_lef {}
    foreach pin $lef_pins {
      if {$pin ni $ports} {
        lappend only_lef $pin
      }
    }
    set only_lib {}
    foreach pin $ports {
      if {$pin ni $lef_pins} {
        lappend only_lib $pin
      }
    }
    fail "$lib and $lef differ in pins: [llength $only_lef] only in the LEF ([lrange $only_lef 0 2]),\
 [llength $only_lib] only in the Liberty ([lrange $only_lib 0 2])"
  }

  set arc_sets [llength [join [get_timing_edges -of_objects $cell]]]
  if {!$arc_sets} {
    fail "$lib: $design has no timing arcs"
  }
  set arcs($corner) $arc_sets
}

puts [format "PASS handoff views %s: LEF %.3f x %.3f um with %d signal pins and VDD, VSS; Liberty %s with the same pins and %s arc sets" \
        $design $width $height [llength $signal_pins] [join $corners ", "] [join [lmap corner $corners {set arcs($corner)}] ", "]]
