# Routed top read back from its DEF with the partition's current abstract. The database keeps a
# copy of each macro's LEF, and the partition's ECO round changed its abstract's implant and
# cell-layer obstructions, not its pins or outline.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(REFRESH_DEF)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
write_db $::env(REFRESH_ODB)
