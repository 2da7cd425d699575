# axi_clk root delay
# the tree step set the root delay on estimated wires, and on the routed and extracted tree axi_clk reached its
# registers 51.7 ps after core_clk at SS in release 1.1. Root delay buffers next to the port come out again while
# axi_clk arrives more than 10 ps late, about half a buffer's delay at SS, and the repair below then meets the
# crossings again.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
proc clock_gap {corner} {
  return [expr {[mean_clock_arrival axi_clk $corner] - [mean_clock_arrival core_clk $corner]}]
}
set port_net [[[ord::get_db_block] findBTerm axi_clk] getNet]
set root_removed 0
puts [format "mean insertion gap, axi_clk less core_clk: %.1f ps at SS, %.1f ps at FF" [clock_gap slow] \
  [clock_gap fast]]
while {[clock_gap slow] > 10} {
  set first "NULL"
  foreach iterm [$port_net getITerms] {
    if {[string match axi_clk_root_delay_* [[$iterm getInst] getName]]} {
      set first [$iterm getInst]
    }
  }
  if {$first eq "NULL"} {
    puts "no axi_clk root delay buffer left at the port"
    break
  }
  set output [[$first findITerm Y] getNet]
  set loads {}
  foreach load [$output getITerms] {
    if {[$load getInst] ne $first} {
      lappend loads $load
      $load disconnect
    }
  }
  odb::dbInst_destroy $first
  odb::dbNet_destroy $output
  foreach load $loads {
    $load connect $port_net
  }
  incr root_removed
}
puts [format "axi_clk root delay buffers removed: %d, gap %.1f ps at SS, %.1f ps at FF" $root_removed \
  [clock_gap slow] [clock_gap fast]]
