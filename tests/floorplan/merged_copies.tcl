# expect: record copies
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^u_sweep_sequencer\.replay_records\\?\[(104|232)\\?\]} [$inst getName] -> bit]} {
    set copy($bit) $inst
  }
}
set west_net [[$copy(104) findITerm QN] getNet]
foreach iterm [[[$copy(232) findITerm QN] getNet] getITerms] {
  if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
    $iterm disconnect
    $iterm connect $west_net
  }
}
