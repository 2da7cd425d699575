source [file dirname [info script]]/libraries.tcl
set corner $::env(CORNER)
set process [dict get {ss SS tt TT ff FF} $corner]

# one corner a session
# with several corners loaded, the model takes the slow corner's clock-to-output at every corner
read_libraries $process
read_memories
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set block [ord::get_db_block]
set name [$block getName]

# cells without timing
set untimed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $untimed} continue
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend untimed [$master getName]
      break
    }
  }
}
if {[llength $untimed]} {
  error "no $process timing for [join $untimed {, }]"
}

# functional constraints
# the driving cells are dropped, because write_timing_model counts the clock port's driver into every arc, and
# scan_en is left free, so the model also holds the scan ports' arcs for the top's shift mode
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]

set lib $::env(VIEWS_DIR)/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner -cell_name $name $lib

# supply pins
# write_timing_model gives the supply ports as plain inputs; they become pg_pins, as they are in the LEF
set file [open $lib]
set text [read $file]
close $file
if {![regexp {\n(\s*)nom_voltage\s*:\s*([0-9.]+);} $text -> indent voltage]} {
  error "no nominal voltage in $lib"
}
set supplies {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set supply [$bterm getName]
  set level [expr {$type eq "POWER" ? $voltage : 0}]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  append supplies "\n${indent}voltage_map ($supply, $level);"
  set start [string first "pin(\"$supply\")" $text]
  set end [string first "\}" $text $start]
  if {$start < 0 || ![string match "*direction : input;*" [string range $text $start $end]]} {
    error "supply $supply not found in $lib"
  }
  set pg_pin "pg_pin(\"$supply\") \{ voltage_name : $supply; pg_type : $pg_type; \}"
  set text [string replace $text $start $end $pg_pin]
}
regsub {\n\s*nom_voltage\s*:[^\n]*} $text "&$supplies" text
set file [open $lib w]
puts -nonewline $file $text
close $file
