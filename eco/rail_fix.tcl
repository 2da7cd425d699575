source [file dirname [info script]]/load_routed.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# rail feeds
# the followpin rails meet the straps through M2 to M3 vias; a rail that runs along a macro halo can miss the
# straps for tens of microns and then feeds its cells from its far ends only
set feeds [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M2"} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend feeds "$net_name $y" [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}

# cells on poorly fed rails
# each logic cell whose rail has no feed within the reach moves two rows away from that rail, which keeps its
# orientation
set reach [expr {15 * $micron}]
set moved {}
set away [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} continue
    set pin_box [$iterm getBBox]
    set rail [expr {abs([$pin_box yMin] - [$box yMin]) < abs([$pin_box yMax] - [$box yMax]) ? [$box yMin] : [$box yMax]}]
    set nearest 1e12
    if {[dict exists $feeds "[$net getName] $rail"]} {
      foreach x [dict get $feeds "[$net getName] $rail"] {
        set nearest [expr {min($nearest, abs($x - $centre))}]
      }
    }
    if {$nearest > $reach} {
      lappend moved $inst
      dict set away [$inst getName] [expr {$rail == [$box yMax] ? -2 : 2}]
      break
    }
  }
}
puts "cells on poorly fed rails: [llength $moved]"
if {[llength $moved] > 1000} {
  error "[llength $moved] cells found on poorly fed rails, more than a halo's edge can hold"
}
if {[llength $moved] == 0} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $source/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# moves
remove_fillers
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set touched [dict create]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
foreach inst $moved {
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr {$y + [dict get $away [$inst getName]] * $row_height}]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $moved {
  lassign [$inst getLocation] x y
  puts "[$inst getName] [[$inst getMaster] getName] now at [expr {double($x) / $micron}] [expr {double($y) / $micron}]"
}
puts "nets routed again: [dict size $touched]"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# routing
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_rail_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "the design has unrouted nets after the moves"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
