# Placed-database checks for CI: legal placement, legal macros, every supply net connected
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set failures 0

# macros inside the core, on the manufacturing grid, overlapping nothing
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL  macro $name outside the core"
    incr failures
  }
  set location [$inst getLocation]
  if {[lindex $location 0] % $grid != 0 || [lindex $location 1] % $grid != 0} {
    puts "FAIL  macro $name off the manufacturing grid"
    incr failures
  }
}
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    set apart [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}]
    if {[$first getName] < [$second getName] && !$apart} {
      puts "FAIL  macros [$first getName] and [$second getName] overlap"
      incr failures
    }
  }
}

# standard cells legal
if {[catch {check_placement -verbose} message]} {
  puts "FAIL  check_placement: $message"
  incr failures
}

# supply pins of every instance on a supply net of their kind
set unconnected 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set kind [[$term getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$unconnected < 5} {
        puts "FAIL  [$inst getName]/[[$term getMTerm] getName] not on a $kind net"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  puts "FAIL  $unconnected supply pins unconnected"
  incr failures
}

# supply grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL  power grid $net: $message"
    incr failures
  }
}

if {$failures > 0} {
  puts "placed checks: $failures failed"
  exit 1
}
puts "placed checks: all passed ([llength $macros] macros)"
