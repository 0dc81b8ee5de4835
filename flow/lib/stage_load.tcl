# Sourced by the flow each time a stage loads its database and SDC

# Wire parasitics. The platform's clock wire (51 ohm/um) is the average of the thin layers.
# Our trees are routed on M5 at 19 ohm/um, so clock nets are estimated with that layer.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# The SDC that each stage writes for the next has lost the derates, so they are read again.
source $::env(DERATE_SDC_FILE)
