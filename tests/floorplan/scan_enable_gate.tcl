# expect: scan_en does not reach
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate $inst
    break
  }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_enable_tie]
set net [odb::dbNet_create $block scan_enable_tie_L]
[$tie findITerm L] connect $net
[$gate findITerm SE] disconnect
[$gate findITerm SE] connect $net
