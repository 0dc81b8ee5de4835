# Writes a bad copy of a placed partition: one bank moved onto its neighbour, and one
# standard cell cut off its supply
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

set banks [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} { set inst } else { continue }
}]]
set first [lindex $banks 0]
set second [lindex $banks 1]
set location [$first getLocation]
$second setPlacementStatus PLACED
$second setLocation [expr {[lindex $location 0] + 2000}] [lindex $location 1]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] eq "POWER"} {
        $term disconnect
      }
    }
    break
  }
}

write_db $::env(BAD_ODB)
