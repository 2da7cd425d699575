# expect: rails
set block [ord::get_db_block]
set net [$block findNet VSS]
set rail ""
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M2" && [$box getDX] > 100 * [$block getDbUnitsPerMicron]} {
      set rail $box
      break
    }
  }
  if {$rail ne ""} break
}
set middle [expr {([$rail yMin] + [$rail yMax]) / 2}]
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && ([$box yMin] + [$box yMax]) / 2 == $middle} {
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "M2"} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
