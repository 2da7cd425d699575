# expect: chain [0-9]: FAIL, axi_clk leading: .* after [0-9]+ cycles, where the netlist gives
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    set latch $inst
    break
  }
}
set input [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
foreach iterm [$output getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
    $iterm connect $input
  }
}
odb::dbInst_destroy $latch
