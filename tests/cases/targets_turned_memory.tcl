# Turn one north memory to MX, as a floorplan that faces its pins away from the band would
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(MACRO_NORTH_PATTERN) [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    break
  }
}
