# The routed top with the partition's current abstract. The database keeps its own copy of each
# macro's LEF, and the partition's ECO round moved the top edge of its abstract's obstructions
# by 72 nm. Pins and outline are the same, so the instances swap to the new master in place.
read_db $::env(REFRESH_SOURCE)
read_lef -library $::env(REFRESH_LEF)
set library [file rootname [file tail $::env(REFRESH_LEF)]]
set current [[[ord::get_db] findLib $library] findMaster pfe_sector]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "pfe_sector" && [$inst getMaster] ne $current} {
        if {![$inst swapMaster $current]} {
            utl::error FLW 795 "[$inst getName] does not take the current partition abstract."
        }
    }
}
write_db $::env(REFRESH_ODB)
