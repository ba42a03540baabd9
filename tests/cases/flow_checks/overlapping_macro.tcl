# Deliberately bad: the second zone store moved onto the first
set block [ord::get_db_block]
set stores {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend stores $inst
  }
}
set first [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stores] 0]
set second [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stores] 1]
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus FIRM
