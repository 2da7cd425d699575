# expect: chain 6: FAIL, in phase: (follows no scan input|stuck at)
set block [ord::get_db_block]
set flop [chain_flop 6 100]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_enable_tie]
set net [odb::dbNet_create $block scan_enable_tie_L]
[$tie findITerm L] connect $net
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $net
