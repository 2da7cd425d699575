# expect: cells match no row
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match {gen_lane\\\[1\\\].u_lane.*} [$inst getName]]} {
    $inst rename lane_1_register
    break
  }
}
