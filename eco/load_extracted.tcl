# timer views
# with scan_en at 1, the kit's clock gates pass no rising edge in the timer, because a condition on ENA and SE
# sits on their falling arc, and the registers behind them go untimed. A copy without that condition is read,
# as sign-off reads it.
proc timer_view {file} {
  if {[file extension $file] ne ".lib"} {
    return $file
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
    return $file
  }
  set copy [file join $::env(OBJECTS_DIR) timer_views [file tail $file]]
  file mkdir [file dirname $copy]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}

# libraries and corners
suppress_message STA 1212
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner [timer_view $file]
  }
}

# routed design and its extracted parasitics
# ASAP7 has one set of extraction rules, so every corner reads the same SPEF
proc read_parasitics {} {
  foreach corner $::timing_corners {
    read_spef -corner $corner $::timing_spef
  }
}
read_db $timing_odb
read_parasitics

# constraints
# the flow leaves scan_en free so that repair also sees the shift paths; sign-off holds it at 0 in func
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $timing_sdc
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# the port budgets ask for clock arrivals while the SDC is read, and the timer then keeps each net's reduced
# model, so the parasitics are read again, as sign-off does
read_parasitics
