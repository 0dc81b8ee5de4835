# Placement parasitics of one level, for a database that has no extracted SPEF yet
foreach library $::env(IDLE_POWER_LIBS) {
  read_liberty $library
}
read_db $::env(IDLE_POWER_DB)

# Clock nets use the M5 layer figures, as in the flow's own stages.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(IDLE_POWER_SPEF)
