# Placement parasitics of one level, written as SPEF for the flat power run
set platform $::env(FLOW_HOME)/platforms/asap7
foreach library $::env(IDLE_POWER_LIBS) {
  read_liberty $library
}
read_db $::env(IDLE_POWER_DB)

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(IDLE_POWER_SPEF)
