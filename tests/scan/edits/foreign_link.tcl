# expect: chain 2: FAIL, cannot be traced: starts at scan_in\[5\]
set flop [chain_flop 2 400]
set foreign [chain_flop 5 600]
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect [[$foreign findITerm QN] getNet]
