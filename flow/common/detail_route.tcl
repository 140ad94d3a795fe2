# Detailed routing of one level on its own layers

source flow/$::env(BLOCK)/setup.tcl
set build $::env(BUILD_DIR)
set corners {SS}
set input $build/5_1_grt.odb
source flow/common/open.tcl
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# The supply ring's via stacks where the rails meet it have M3 and M4 pads,
# and on the pin edge those pads touch the M4 pins that lie on a rail's
# height, which shorts the pin to the supply, or come within the M4 spacing
# of them. The two upper vias of each stack within one M4 pitch of a pin are
# removed before routing, since the router cannot move fixed pins and
# otherwise keeps their 166 violations through all its iterations. The rails
# stay fed from the straps and the other edges.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 0.048]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
      foreach pin $pins {
        lassign $pin layer x0 y0 x1 y1
        if {$layer in $layers && [$sbox xMin] < $x1 + $reach && [$sbox xMax] > $x0 - $reach &&
            [$sbox yMin] < $y1 + $reach && [$sbox yMax] > $y0 - $reach} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
puts "route: $removed supply vias removed beside signal pins"

detailed_route \
  -output_drc $build/reports/5_2_route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1
write_db $build/5_2_route.odb
