proc chain_flop {chain position} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set count 0
  while {1} {
    set flop ""
    set through ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        set flop $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set through [[$inst findITerm Y] getNet]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        set through [[$inst findITerm Q] getNet]
      }
    }
    if {$flop ne ""} {
      if {$count == $position} {
        return $flop
      }
      incr count
      set net [[$flop findITerm QN] getNet]
    } elseif {$through ne ""} {
      set net $through
    } else {
      error "chain $chain ends after $count flops"
    }
  }
}
