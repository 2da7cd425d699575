# expect: a synchroniser's first stage
set block [ord::get_db_block]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

# the last flop of chain 0 samples an axi_clk flop and feeds one flop of its own clock
set scan_buffer ""
set last [driver_of [[$block findBTerm {scan_out[0]}] getNet]]
while {[string match BUF* [[$last getMaster] getName]]} {
  set scan_buffer $last
  set last [driver_of [[$last findITerm A] getNet]]
}
set clock [[[$last findITerm CLK] getNet] getName]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst eq $last} {
    continue
  }
  set name [[[$inst findITerm CLK] getNet] getName]
  if {$name eq "axi_clk" && ![info exists foreign]} {
    set foreign $inst
  }
  if {$name eq $clock && ![info exists next]} {
    set next $inst
  }
}
set output [[$last findITerm QN] getNet]
foreach iterm [$output getITerms] {
  if {![$iterm isOutputSignal] && [$iterm getInst] ne $scan_buffer} {
    $iterm disconnect
    $iterm connect [[$next findITerm QN] getNet]
  }
}
[$next findITerm D] disconnect
[$next findITerm D] connect $output
[$last findITerm D] disconnect
[$last findITerm D] connect [[$foreign findITerm QN] getNet]
