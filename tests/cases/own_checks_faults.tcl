# Breaks a level's database ($CHECK_DB) in one way ($FAULT) that an own
# sign-off script must report, and writes it to $FAULT_DB:
#   hold         cells worth 10% of the cell area renamed as hold buffers
#   hold_eco     the same, under the names that the top's ECO gives them
#   vt           every logic cell swapped to its SLVT twin
#   utilization  three more register-file macros in the slice
#   channels     u_slice_0 moved 5 um north, away from the slice below it

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]

proc logic_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

switch $::env(FAULT) {
  hold - hold_eco {
    set total 0
    set cells [logic_cells $block]
    foreach inst $cells {
      set master [$inst getMaster]
      incr total [expr {[$master getWidth] * [$master getHeight]}]
    }
    set renamed 0
    set index 0
    foreach inst $cells {
      if {$renamed >= 0.10 * $total} {
        break
      }
      set master [$inst getMaster]
      if {[regexp {(^|/)(hold|eco_hold_)\d+$} [$inst getName]]} {
        continue
      }
      set prefix [expr {$::env(FAULT) eq "hold" ? "hold" : "eco_hold_"}]
      while {[$block findInst $prefix[expr {900000 + $index}]] ne "NULL"} {
        incr index
      }
      $inst rename $prefix[expr {900000 + $index}]
      incr index
      incr renamed [expr {[$master getWidth] * [$master getHeight]}]
    }
  }
  vt {
    foreach inst [logic_cells $block] {
      set name [[$inst getMaster] getName]
      if {[regsub {_ASAP7_75t_(R|L)$} $name _ASAP7_75t_SL twin]} {
        set master [$db findMaster $twin]
        if {$master ne "NULL"} {
          $inst swapMaster $master
        }
      }
    }
  }
  utilization {
    set master [$db findMaster fakeregfile_64x64]
    for {set index 0} {$index < 3} {incr index} {
      set inst [odb::dbInst_create $block $master utilization_fault_$index]
      $inst setLocation 0 0
      $inst setPlacementStatus PLACED
    }
  }
  channels {
    set inst [$block findInst u_slice_0]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 5 * [$block getDbUnitsPerMicron]}]
    $inst setPlacementStatus FIRM
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(FAULT_DB)
