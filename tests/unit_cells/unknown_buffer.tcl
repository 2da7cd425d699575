# expect: cells match no row
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && [string first . [$inst getName]] < 0} {
    $inst rename spare_buffer_0
    break
  }
}
