set block [ord::get_db_block]

# srams onto the register tree
# each SRAM takes the leaf net of the nearest leaf buffer of its own clock that holds no other SRAM, since two
# SRAM clock pins on one leaf broke the clock slew limit at its flops
set taken {}
foreach entry $::sram_clock_pins {
  lassign $entry pin root
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "clkbuf_*$root*" $name]} continue
    set output [[$inst findITerm Y] getNet]
    set leaf 0
    foreach load [$output getITerms] {
      if {[string match {*DF*} [[[$load getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    if {!$leaf || [$output getName] in $taken} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of $root for [[$pin getInst] getName]"
  }
  set leaf_net [[$best findITerm Y] getNet]
  $pin connect $leaf_net
  lappend taken [$leaf_net getName]
  puts "[[$pin getInst] getName] on [$leaf_net getName], [expr {$best_distance / 1000.0}] um from its leaf buffer"
}
estimate_parasitics -placement

# axi_clk root delay
# axi_clk reaches only the register file, so its tree is much shorter than core_clk's; buffers after its
# port bring its mean insertion to core_clk's, which keeps the crossings between the two from needing hold
# delay on one side and losing setup on the other
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set root_buffer $::env(AXI_CLOCK_ROOT_BUFFER)
set port [$block findBTerm axi_clk]
set port_box [$port getBBox]
set location [list [$port_box xMin] [$port_box yMin]]
set master [[ord::get_db] findMaster $root_buffer]
set port_net [$port getNet]
set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow]}]
puts "mean insertion gap at the slow corner before the root delay: $gap"
set added 0
while {$gap > 10 && $added < 40} {
  set count [expr {max(1, int($gap / 40))}]
  for {set index 0} {$index < $count} {incr index} {
    set name "axi_clk_root_delay_[expr {$added + $index}]"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    foreach load [$port_net getITerms] {
      $load disconnect
      $load connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  }
  incr added $count
  estimate_parasitics -placement
  set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow]}]
}
puts "axi_clk root buffers added: $added"
if {abs($gap) > 30} {
  error "axi_clk mean insertion still [format %.1f $gap] ps from core_clk's after $added root buffers"
}
foreach corner {slow fast} {
  puts "mean insertion at $corner: core_clk [mean_clock_arrival core_clk $corner] axi_clk [mean_clock_arrival axi_clk $corner]"
}
detailed_placement
estimate_parasitics -placement

# constraints against the built tree
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

# hold margin at the SRAM inputs
# from the placement's estimate to the routed extraction, hold slack at the SRAM inputs moved by up to -24 ps
# (1st percentile -20 ps), against -4.7 ps at the 1st percentile of flop inputs (runs/hold-correlation.rst), so
# their clock pins carry extra hold uncertainty until global routing's repair is done (flow/global_route.tcl
# takes it off again). The constraints that sign-off and the ECO stages read have none of it.
set ::sram_hold_pins [get_pins -of_objects [get_cells -filter "ref_name=~fakeram*"] -filter "lib_pin_name==clk"]
if {[llength $::sram_hold_pins] != 10} {
  error "expected the clock pins of ten SRAMs, found [llength $::sram_hold_pins]"
}
set_clock_uncertainty -hold [expr {8 + $::env(SRAM_HOLD_MARGIN)}] $::sram_hold_pins

# timing repair
# the kit's delay cells serve hold repair only, since the tree builder took them for its balancing buffers and
# raised core_clk's insertion at SS from 319 to 373 ps
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# results
foreach corner {slow fast} {
  puts "corner $corner"
  puts "setup: worst [sta::worst_slack -max -corner $corner] total [sta::total_negative_slack -max -corner $corner]"
  puts "hold: worst [sta::worst_slack -min -corner $corner] total [sta::total_negative_slack -min -corner $corner]"
  puts "mean insertion: core_clk [mean_clock_arrival core_clk $corner] axi_clk [mean_clock_arrival axi_clk $corner]"
}
report_clock_skew
puts "setup violations: [sta::endpoint_violation_count max]"
puts "hold violations: [sta::endpoint_violation_count min]"
