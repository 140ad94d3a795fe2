# Fill, final database and DEF of one level, and its final timing on
# extracted parasitics at the slow and fast corners

source flow/$::env(BLOCK)/setup.tcl
set build $::env(BUILD_DIR)
set corners {SS FF}
set input $build/5_3_eco.odb
set clock_tree_built 1
source flow/common/open.tcl
source flow/common/reports.tcl
source flow/common/clock_report.tcl
set_propagated_clock [all_clocks]

# The supply ring's via stacks where the rails meet it have M3 and M4 pads,
# and on the pin edge those pads touch the M4 pins that lie on a rail's
# height, which shorts the pin to the supply, or come within the M4 spacing
# of them. The two upper vias of each stack within one M4 pitch of a pin are
# removed. The rails stay fed from the straps and the other edges.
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
puts "finish: $removed supply vias removed beside signal pins"

# Filler cells carry the rails only, so they go in after routing. Each
# threshold flavour needs its own, or the gaps beside L and SL cells stay
# open (DPL-0050).
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def

# The reports count cells without fill, as sign-off does.
remove_fillers

# The kit has one set of extraction rules. The SPEF is read for each corner
# on its own: read once for both, the fast corner's hold came out 6 ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}
report_stage 6_final
report_clock_arrivals 6_final
report_worst_slack -min -digits 1 >> $build/reports/6_final.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_final_electrical.txt
