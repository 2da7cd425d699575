# expect: chain 1: FAIL, cannot be traced: .*/SI is unconnected
[[chain_flop 1 500] findITerm SI] disconnect
