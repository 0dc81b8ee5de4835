# Stitch the scan chains by location once global placement has placed the flops
source [file join [file dirname [info script]] scan.tcl]
stitch_scan_chains $::env(SCAN_CHAINS)

# drop the tie cells that held the scan outputs low
eliminate_dead_logic
