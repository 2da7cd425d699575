source [file dirname [info script]]/load_routed.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc report_slack {title} {
  puts "$title: slew violations [sta::max_slew_violation_count], capacitance violations\
    [sta::max_capacitance_violation_count]"
  foreach corner {slow fast} {
    puts [format "%s %s: worst setup %.1f ps, worst hold %.1f ps" $title $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  puts "$title: setup violations [sta::endpoint_violation_count max], hold violations\
    [sta::endpoint_violation_count min]"
}
report_slack before

# cells before the repair
# a change of Vt keeps the footprint and the pins, so a cell counts by its master less the Vt suffix
proc footprint {inst} {
  regsub {_(SL|L|R)$} [[$inst getMaster] getName] {} name
  return [list $name [$inst getLocation]]
}
set block [ord::get_db_block]
set ::before [dict create]
foreach inst [$block getInsts] {
  dict set ::before [$inst getName] [footprint $inst]
}

# repair
# pin swaps are left out. The one swap of release 1.0, on NOR2x2 _081858_, cost the path through its other
# input 11.6 ps at sign-off, which the repair's own timing did not see (runs/clean-run.rst).
remove_fillers
global_route -start_incremental

# axi_clk root delay against the routed tree
source [file dirname [info script]]/root_delay.tcl

repair_design -verbose
# setup repair sizes and swaps Vt only. Buffering, buffer removal and cloning build a net's tree from the global
# routes, which the routed database does not keep, and in clean run F the buffer removal stopped on a repair
# buffer's net of six loads (RSZ-0074).
repair_timing -setup -skip_pin_swap -skip_buffering -skip_buffer_removal -skip_gate_cloning \
  -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
repair_timing -hold -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
report_slack repaired

# legalisation
# unchanged cells are locked, so that only new and resized cells move
proc unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::before $name] && [dict get $::before $name] eq [footprint $inst]}]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets of new, resized and moved cells
# their neighbours' nets are routed again too, since wires left in place beside a new cell can leave a pin with
# no access point (DRT-1231)
set micron [$block getDbUnitsPerMicron]
set reach [expr {3 * $micron}]
set changed {}
foreach inst [$block getInsts] {
  if {![unchanged $inst]} {
    lappend changed [$inst getBBox]
  }
}
set touched [dict create]
foreach inst [$block getInsts] {
  if {[unchanged $inst]} {
    set box [$inst getBBox]
    set near 0
    foreach other $changed {
      if {[$box xMin] < [$other xMax] + $reach && [$box xMax] > [$other xMin] - $reach
          && [$box yMin] < [$other yMax] + $reach && [$box yMax] > [$other yMin] - $reach} {
        set near 1
        break
      }
    }
    if {!$near} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# the root delay's port net reaches the next buffer now
if {$root_removed > 0} {
  dict set touched [$port_net getName] $port_net
}
puts "cells changed: [llength $changed], nets routed again: [dict size $touched]"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# routing
# should a pin still find no access point, every signal wire goes and the whole design is routed again from
# the guides
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1} message]} {
  puts "incremental routing stopped: $message"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
}
if {![design_is_routed]} {
  error "the repaired design has unrouted nets"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
