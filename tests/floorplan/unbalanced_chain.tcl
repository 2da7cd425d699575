# expect: chain balance
set block [ord::get_db_block]
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the first two flops of chain 1 leave it
set net [[$block findBTerm {scan_in[1]}] getNet]
while {[set first [scan_load $net]] eq ""} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
set second [scan_load [[$first findITerm QN] getNet]]
set third [scan_load [[$second findITerm QN] getNet]]
[$first findITerm SI] disconnect
[$third findITerm SI] disconnect
[$third findITerm SI] connect $net
