proc vt_flavour {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavour]} {
    return $flavour
  }
  return ""
}

proc standard_cell {master} {
  set name [$master getName]
  return [expr {![$master isBlock] && ![string match {TAPCELL*} $name] && ![string match {FILLER*} $name]
    && ![string match {DECAP*} $name]}]
}

proc vt_mix {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set mix [dict create]
  foreach class {SL L R} {
    dict set mix $class [list 0 0.0]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![standard_cell $master]} {
      continue
    }
    set class [vt_flavour $name]
    if {$class eq ""} {
      set class other
    }
    if {![dict exists $mix $class]} {
      dict set mix $class [list 0 0.0]
    }
    lassign [dict get $mix $class] count area
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set mix $class [list [expr {$count + 1}] [expr {$area + $cell_area}]]
  }
  return $mix
}

proc report_mix {title mix} {
  set total_count 0
  set total_area 0.0
  dict for {class entry} $mix {
    lassign $entry count area
    incr total_count $count
    set total_area [expr {$total_area + $area}]
  }
  puts "vt mix $title: $total_count cells, [format %.1f $total_area] um2"
  set shares [dict create]
  dict for {class entry} $mix {
    lassign $entry count area
    set count_share [expr {100.0 * $count / $total_count}]
    set area_share [expr {100.0 * $area / $total_area}]
    dict set shares $class [list $count_share $area_share]
    puts [format "  %-5s %6d cells %5.1f%%  %9.1f um2 %5.1f%%" $class $count $count_share $area $area_share]
  }
  return $shares
}

proc cell_slack {cell min_max} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_$min_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# the worst slack comes from a path search, because sta::worst_slack keeps stale required times after many
# swaps (it read -380 ps where every path had -14)
proc worst_path_slack {min_max corner} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $min_max -corner $corner] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc timing_summary {title} {
  set summary [dict create]
  foreach corner {slow fast} {
    set setup [worst_path_slack max $corner]
    set hold [worst_path_slack min $corner]
    dict set summary $corner [list $setup $hold]
    puts [format "%s %s: worst setup %.1f ps, worst hold %.1f ps, setup violations %d, hold violations %d" \
      $title $corner $setup $hold [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  }
  puts "$title: slew violations [sta::max_slew_violation_count], capacitance violations\
    [sta::max_capacitance_violation_count]"
  return $summary
}

# a flavour is taken only where the kit's LEF gives it the size, pins and routing obstructions of the
# original, so that the routed wires still fit (the implant layers differ by design)
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    lappend shapes [$mterm getName] [$mterm getIoType] [$mterm getSigType]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] in {ROUTING CUT}} {
      lappend shapes [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  return $shapes
}

proc twin_master {master flavour} {
  set key "[$master getName] $flavour"
  if {[info exists ::twins($key)]} {
    return $::twins($key)
  }
  regsub {_(SL|L|R)$} [$master getName] "_$flavour" twin_name
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    set twin ""
  } elseif {[master_shapes $twin] ne [master_shapes $master]} {
    error "$twin_name differs from [$master getName] in size, pins or obstructions"
  }
  set ::twins($key) $twin
  return $twin
}

# repaired design
# it is timed as the fresh timing step times it, from the committed func constraints with scan_en held at 0, so
# that the slack floor below is sign-off's. Both corners share the session, which this design allows because
# both clocks enter at ports and neither is divided inside. A swap keeps its nets' extracted parasitics.
set timing_corners {slow fast}
set timing_odb $::env(BASE_ODB)
set timing_spef $::env(BASE_SPEF)
set timing_sdc constraints/func.sdc
source [file dirname [info script]]/load_extracted.tcl

# margins in ps
# sign-off extracts afresh and its setup has been within 25 ps of the flow's last slack, so a swapped cell
# must keep 30 ps of setup slack. Hold keeps the flow's repair margin.
set setup_margin 30.0
set hold_margin 10.0

# before
set start [clock seconds]
report_mix before [vt_mix]
set timing_before [timing_summary before]
set setup_floor [expr {min($setup_margin, [lindex [dict get $timing_before slow] 0], [lindex [dict get $timing_before fast] 0])}]
set hold_floor [expr {min($hold_margin, [lindex [dict get $timing_before slow] 1], [lindex [dict get $timing_before fast] 1])}]

# candidates
# clock gates, latches and every cell that drives a clock keep their flavour, since the tree was balanced
# with them. Flops are swapped like other cells, and the timing sees their clock pins' load.
set by_slack(SL) {}
set by_slack(L) {}
set skipped_clock 0
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  set name [$master getName]
  set flavour [vt_flavour $name]
  if {$flavour ni {SL L} || ![standard_cell $master] || [$inst isDoNotTouch]} continue
  if {[string match {ICG*} $name] || [string match {DHL*} $name] || [string match {DLL*} $name]} continue
  set clock 0
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
      set clock 1
      break
    }
  }
  if {$clock} {
    incr skipped_clock
    continue
  }
  set slack [cell_slack $cell max]
  if {$slack >= $setup_margin} {
    lappend by_slack($flavour) [list $cell $slack]
  }
}
set candidates [dict create]
foreach flavour {SL L} {
  dict set candidates $flavour [lmap entry [lsort -real -decreasing -index 1 $by_slack($flavour)] {lindex $entry 0}]
}
puts "candidates: [llength [dict get $candidates SL]] SLVT, [llength [dict get $candidates L]] LVT,\
  clock cells left alone: $skipped_clock, [expr {[clock seconds] - $start}] s"

# swaps by slack
proc limit_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] 1
      }
    }
  }
  return $drivers
}

proc failing_swaps {swaps} {
  global setup_margin hold_margin
  set drivers [limit_drivers]
  set failing {}
  foreach swap $swaps {
    lassign $swap cell inst original twin hold_before
    set hold [cell_slack $cell min]
    if {[cell_slack $cell max] < $setup_margin || ($hold < $hold_margin && $hold < $hold_before)
        || [dict exists $drivers [$inst getName]]} {
      lappend failing $swap
    }
  }
  return $failing
}

proc undo_swaps {swaps} {
  foreach swap $swaps {
    lassign $swap cell inst original
    $inst swapMaster $original
  }
}

# cells of one path share its slack and so land in one batch, where their swaps fail together. Every other
# failing swap goes back and the rest are judged again, twice, before all that still fails goes back.
# Queries and swaps are kept apart, because each query after a swap retimes the design.
proc swap_pass {cells target_flavour batch_size} {
  global setup_margin setup_floor hold_floor limit_violations
  set rejected {}
  set kept 0
  for {set first 0} {$first < [llength $cells]} {incr first $batch_size} {
    set batch_start [clock milliseconds]
    set batch {}
    foreach cell [lrange $cells $first [expr {$first + $batch_size - 1}]] {
      set inst [sta::sta_to_db_inst $cell]
      set original [$inst getMaster]
      set twin [twin_master $original $target_flavour]
      if {$twin eq "" || [cell_slack $cell max] < $setup_margin} {
        lappend rejected $cell
        continue
      }
      lappend batch [list $cell $inst $original $twin [cell_slack $cell min]]
    }

    foreach swap $batch {
      lassign $swap cell inst original twin
      if {![$inst swapMaster $twin]} {
        error "swapMaster to [$twin getName] failed on [$inst getName]"
      }
    }

    set failing [failing_swaps $batch]
    set undone {}
    for {set round 0} {$round < 3 && [llength $failing] > 0} {incr round} {
      if {$round < 2} {
        set back [lmap {even odd} $failing {set even}]
        set judged [lmap {even odd} $failing {if {$odd eq ""} continue; set odd}]
      } else {
        set back $failing
        set judged {}
      }
      undo_swaps $back
      lappend undone {*}$back
      set failing [failing_swaps $judged]
    }

    set setup [expr {min([worst_path_slack max slow], [worst_path_slack max fast])}]
    set hold [expr {min([worst_path_slack min slow], [worst_path_slack min fast])}]
    set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {$setup < $setup_floor || $hold < $hold_floor || $violations > $limit_violations} {
      set undone $batch
      undo_swaps $batch
    }
    foreach swap $undone {
      lappend rejected [lindex $swap 0]
    }
    incr kept [expr {[llength $batch] - [llength $undone]}]
    puts [format "  batch at %d: %d swapped to %s, %d undone, setup %.1f ps, hold %.1f ps, %.1f s" $first \
      [llength $batch] $target_flavour [llength $undone] $setup $hold \
      [expr {([clock milliseconds] - $batch_start) / 1000.0}]]
  }
  return [list $kept $rejected]
}

# slvt first
# an SLVT cell leaks about ten times an LVT one of its size, so SLVT cells get the slack before LVT cells do
set batch_size 2000
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
lassign [swap_pass [dict get $candidates SL] R $batch_size] slvt_to_rvt rejected
lassign [swap_pass $rejected L $batch_size] slvt_to_lvt rejected
lassign [swap_pass [dict get $candidates L] R $batch_size] lvt_to_rvt
puts "swaps: $slvt_to_rvt SLVT to RVT, $slvt_to_lvt SLVT to LVT, $lvt_to_rvt LVT to RVT,\
  [expr {[clock seconds] - $start}] s"

# after
set shares_after [report_mix after [vt_mix]]
set timing_after [timing_summary after]

# checks
set failures {}
lassign [dict get $shares_after SL] slvt_count slvt_area
lassign [dict get $shares_after R] rvt_count rvt_area
if {$slvt_count > 32.0 || $slvt_area > 32.0} {
  lappend failures "SLVT above 32% of the standard cells"
}
if {$rvt_count < 30.0 || $rvt_area < 30.0} {
  lappend failures "RVT below 30% of the standard cells"
}
foreach corner {slow fast} {
  lassign [dict get $timing_after $corner] setup hold
  if {$setup < $setup_floor} {
    lappend failures "setup at $corner fell to [format %.1f $setup] ps"
  }
  if {$hold < $hold_floor} {
    lappend failures "hold at $corner fell to [format %.1f $hold] ps"
  }
}
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > $limit_violations} {
  lappend failures "slew or capacitance violations grew"
}
if {[llength $failures] > 0} {
  error "leakage recovery failed: [join $failures {, }]"
}

# results
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(BASE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc

# typical leakage
# the typical libraries are read in sessions of their own, since this one holds the slow and fast corners
foreach {title odb} [list before $::env(BASE_ODB) after $::env(RESULTS_DIR)/6_1_fill.odb] {
  set ::env(LEAKAGE_ODB) $odb
  set report [exec -ignorestderr $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 \
    [file join [file dirname [info script]] typical_leakage.tcl]]
  puts "typical leakage $title:"
  foreach line [split $report "\n"] {
    if {[string match {leakage *} $line]} {
      puts "  $line"
    }
  }
}
