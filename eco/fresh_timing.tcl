set source $::env(TIMING_SOURCE)
foreach file {6_final.odb 6_final.spef} {
  if {![file exists $source/$file]} {
    error "fresh timing: $source/$file is missing"
  }
}

# sessions
# one mode and one corner a session, as sign-off times them: with both corners loaded, clock arrivals and the
# port budgets drawn from them mix the two
set session_script [file join [file dirname [info script]] corner_timing.tcl]
set figures [dict create]
foreach {mode sdc} {func constraints/func.sdc shift constraints/shift.sdc} {
  foreach corner {slow fast} {
    set log $::env(LOG_DIR)/6_2_fresh_timing_${mode}_${corner}.log
    set start [clock seconds]
    set ::env(TIMING_MODE) $mode
    set ::env(TIMING_CORNER) $corner
    set ::env(TIMING_SDC) $sdc
    if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $session_script \
        >& $log}]} {
      error "fresh timing of $mode at the $corner corner stopped, see $log"
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    set pattern "fresh timing $mode $corner: setup (\\S+) ps, hold (\\S+) ps, setup violations (\\d+), hold violations\
      (\\d+), slew violations (\\d+), capacitance violations (\\d+)"
    if {![regexp $pattern $text -> setup hold setup_count hold_count slew_count capacitance_count]} {
      error "fresh timing of $mode at the $corner corner printed no figures, see $log"
    }
    dict set figures $mode $corner [list $setup $hold $setup_count $hold_count $slew_count $capacitance_count]
    puts "$mode at $corner timed in [expr {[clock seconds] - $start}] s"
  }
}

# table
puts "fresh timing of $source"
puts [format "%-6s %-6s %10s %10s %8s %8s %8s %8s" mode corner "setup ps" "hold ps" "setup" "hold" "slew" \
  "cap"]
puts [format "%-6s %-6s %10s %10s %8s %8s %8s %8s" "" "" "" "" violated violated violated violated]
dict for {mode corners} $figures {
  dict for {corner row} $corners {
    puts [format "%-6s %-6s %10.2f %10.2f %8d %8d %8d %8d" $mode $corner {*}$row]
  }
}

# floors
set setup_floor $::env(FRESH_SETUP_FLOOR)
set hold_floor $::env(FRESH_HOLD_FLOOR)
set failures {}
set setup [lindex [dict get $figures func slow] 0]
if {$setup < $setup_floor} {
  lappend failures "setup at slow in func is $setup ps, under the floor of $setup_floor ps"
}
foreach mode {func shift} {
  set hold [lindex [dict get $figures $mode fast] 1]
  if {$hold < $hold_floor} {
    lappend failures "hold at fast in $mode is $hold ps, under the floor of $hold_floor ps"
  }
}
if {[llength $failures] > 0} {
  error "fresh timing failed: [join $failures {; }]"
}
puts "fresh timing passed: setup floor $setup_floor ps, hold floor $hold_floor ps"
