# Standard-cell power of the flat workload netlist in the load and idle windows (OpenSTA)
set build $::env(IDLE_POWER_BUILD)
set limit_pct 15.0

proc fail {message} {
  puts "IDLE POWER FAIL: $message"
  exit 1
}

# libraries: typical corner, every threshold voltage
foreach library $::env(IDLE_POWER_LIBS) {
  if {[catch {read_liberty $library} message]} {
    fail "cannot read $library: $message"
  }
}

# flat netlist: the top with its four partition instances
read_verilog $build/netlist/pfe_sector.v
read_verilog $build/netlist/kilifi_pfe.v
if {[catch {link_design kilifi_pfe} message]} {
  fail "link: $message"
}
create_clock -name clk -period 0.94 [get_ports clk]

# placement parasitics, one SPEF for each level
read_spef $build/spef/kilifi_pfe.spef
foreach partition {u_sector_0 u_sector_1 u_sector_2 u_sector_3} {
  read_spef -path $partition $build/spef/pfe_sector.spef
}

# Returns the standard-cell total in mW. The macro row holds the SRAMs, which the target leaves out.
proc cell_power_mw {window} {
  sta::with_output_to_variable report {
    report_power -digits 6
  }
  set total {}
  set macro {}
  set pad {}
  foreach line [split $report "\n"] {
    if {[regexp {^(Total|Macro|Pad)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage sum]} {
      set [string tolower $group] $sum
    }
  }
  if {$total eq {} || $macro eq {} || $pad eq {}} {
    puts $report
    fail "no Total, Macro or Pad row in the $window power report"
  }
  puts "$window power report:"
  puts $report
  return [expr {($total - $macro - $pad) * 1000.0}]
}

proc read_window {window} {
  set dump $::env(IDLE_POWER_ACTIVITY)/vcd/${window}_netlist.vcd
  if {![file exists $dump]} {
    fail "no activity file $dump"
  }
  if {[catch {read_vcd -scope idle_power_tb/bench/dut $dump} message]} {
    fail "cannot read $dump: $message"
  }

  # register bits and gated partition clocks from the RTL run
  set activity $::env(IDLE_POWER_ACTIVITY)/${window}_activity.tcl
  if {![file exists $activity]} {
    fail "no register activity $activity"
  }
  source $activity
  foreach sector {0 1 2 3} {
    set clock_pins [get_pins -quiet u_sector_$sector/*/CLK]
    if {[llength $clock_pins] == 0} {
      fail "no clock pins in u_sector_$sector"
    }
    set_power_activity -pins $clock_pins -density $partition_clock_density($sector) -duty 0.5
  }
  puts "$window activity annotation:"
  report_activity_annotation
}

read_window load
set load_mw [cell_power_mw load]
read_window idle
set idle_mw [cell_power_mw idle]

if {$load_mw <= 0.0} {
  fail "load power is $load_mw mW"
}
set pct [expr {100.0 * $idle_mw / $load_mw}]
puts [format "load_cell_power_mw %.4f" $load_mw]
puts [format "idle_cell_power_mw %.4f" $idle_mw]
puts [format "idle_power_pct %.2f" $pct]
if {$pct > $limit_pct} {
  fail [format "idle is %.2f%% of load, above %.0f%%" $pct $limit_pct]
}
puts "IDLE POWER PASS"
