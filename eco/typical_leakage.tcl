foreach file [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $file
}
read_db $::env(LEAKAGE_ODB)

# leakage by class
set leakage [dict create SL 0.0 L 0.0 R 0.0 other 0.0 physical 0.0 macro 0.0]
set scene [sta::cmd_scene]
foreach cell [get_cells *] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set class macro
  } elseif {[string match {TAPCELL*} $name] || [string match {FILLER*} $name] || [string match {DECAP*} $name]} {
    set class physical
  } elseif {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> class]} {
    set class other
  }
  dict set leakage $class [expr {[dict get $leakage $class] + [lindex [sta::instance_power $cell $scene] 2]}]
}

set standard [expr {[dict get $leakage SL] + [dict get $leakage L] + [dict get $leakage R] + [dict get $leakage other]}]
dict for {class power} $leakage {
  set line [format "leakage %-8s %10.3f uW" $class [expr {$power * 1e6}]]
  if {$class in {SL L R other}} {
    append line [format " %5.1f%% of the standard cells" [expr {100.0 * $power / $standard}]]
  }
  puts $line
}
puts [format "leakage standard cells %10.3f uW" [expr {$standard * 1e6}]]
puts [format "leakage total %10.3f uW" [expr {([dict get $leakage physical] + [dict get $leakage macro] + $standard) * 1e6}]]
