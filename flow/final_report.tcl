# the platform gives M8 and M9 no resistance, which stops the drop analysis, so they take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# nets named like instances
# the clock tree stage names each axi_clk root delay buffer and its output net alike, which Verilog, with one
# namespace for both, rejects in the written netlist
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    puts "net $name renamed ${name}_net"
  }
}
