# Writes a copy of the placed partition with out_valid moved to the southern half of the west edge,
# which the floorplan check must reject. PLACED_ODB names the database, MOVED_ODB the copy.
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
place_pin -pin_name out_valid -layer M4 -location [list 0 [expr {([$die yMin] + 0.25 * [$die dy]) / $dbu}]] -force_to_die_boundary
write_db $::env(MOVED_ODB)
