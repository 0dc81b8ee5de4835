# Flat timing of kilifi_pfe in one mode at one corner, with the partition's own netlist and parasitics in every instance
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set session ${mode}_$corner
set out $::env(FLAT_TIMING_OUT)
set figures [open $out/figures_$session.txt w]

proc fail {reason} {
    puts "FLAT TIMING FAIL: $reason"
    exit 1
}

# Figures have one decimal. A slack is rounded down, so that a miss under 0.05 ps is not
# written as -0.0, which the pass test would take for zero (the RCS-gate top of top run 10).
proc figure {name value} {
    if {[string match *slack* $name]} {
        set value [format %.1f [expr {floor($value * 10.0 + 1e-9) / 10.0}]]
    } elseif {![string is integer -strict $value]} {
        set value [format %.1f $value]
    }
    puts $::figures "FIGURE $name $value"
    flush $::figures
}

if {$mode ni {func shift capture}} {
    fail "mode '$mode' has no constraints"
}

# libraries
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {ss SS ff FF} $corner]
foreach vt {LVT RVT SLVT} {
    read_liberty $kit/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $kit/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
# The fakeram views exist at typical only, so both corners read the same ones.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty $kit/$macro.lib
}

# netlists
read_verilog $::env(FLAT_SECTOR_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design kilifi_pfe

set sectors {}
foreach cell [get_cells -quiet u_sector_*] {
    lappend sectors [get_full_name $cell]
}
set sectors [lsort $sectors]
if {$sectors ne {u_sector_0 u_sector_1 u_sector_2 u_sector_3}} {
    fail "partition instances found: '$sectors', expected u_sector_0 to u_sector_3"
}
foreach sector $sectors {
    if {![get_property [get_cells $sector] is_hierarchical]} {
        fail "$sector is a leaf cell, so the partition netlist did not replace its timing view"
    }
}

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach sector $sectors {
    read_spef -path $sector $::env(FLAT_SECTOR_SPEF)
}

# Every driver that has a load must be fully annotated, both levels stitched through the partition
# pins. A driver without loads (a spare SRAM read bit, a tree's dummy load) has no net in the SPEF.
set annotation_report $out/annotation_$session.rpt
report_parasitic_annotation -report_unannotated > $annotation_report
set counts {}
set section {}
set missing {}
set stream [open $annotation_report]
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
while {[gets $stream line] >= 0} {
    if {$line eq ""} continue
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
        dict set counts $section $count
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports -quiet $name]
        }
        if {$driver eq ""} {
            fail "annotation report names a driver that is not in the design: '$name'"
        }
        if {$section eq "partially unannotated" || [llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
            lappend missing $name
        }
        if {[llength $missing] > $unannotated_limit} {
            fail "more than $unannotated_limit drivers with loads unannotated in $mode at [string toupper $corner] (first [lindex $missing 0], see $annotation_report)"
        }
    } elseif {![regexp {^  \S+$} $line] || $section ne "partially unannotated"} {
        fail "annotation report line not understood: '$line'"
    }
}
close $stream
if {[dict size $counts] != 2} {
    fail "annotation report $annotation_report lacks its driver counts"
}
figure unannotated_loaded_drivers_$session [llength $missing]

# constraints
# The constraint files source each other by paths from the repository root. The mean clock
# arrival that the port budgets count from is measured on the built trees.
set ::clock_tree_built 1

# The test modes hold test_mode at 1, and OpenSTA then disables the clock gates' unconditioned
# CLK to GCLK arc, the only one that carries the rising edge, because the condition of their
# fall-only arc is constant. Every gated register would lose its clock. We therefore leave
# test_mode free while the mode's constraints are read, and disable the test enable checks
# that the constant would have disabled. That times the same paths only because test_mode
# reaches nothing but clock gate test enables.
rename set_case_analysis set_case_analysis_kept
proc set_case_analysis {value objects} {
    if {$::mode ne "func" && $value == 1 && [get_full_name $objects] eq "test_mode"} {
        set ::test_mode_released 1
        return
    }
    set_case_analysis_kept $value $objects
}
source constraints/kilifi_pfe/$mode.sdc
rename set_case_analysis {}
rename set_case_analysis_kept set_case_analysis
source constraints/pfe_sector/derate.sdc

if {$mode ne "func"} {
    if {![info exists test_mode_released]} {
        fail "$mode constraints do not hold test_mode at 1"
    }
    set test_enables [get_fanout -from [get_ports test_mode] -flat -endpoints_only]
    if {![llength $test_enables]} {
        fail "test_mode reaches no clock gate"
    }
    foreach pin $test_enables {
        if {[get_property $pin lib_pin_name] ne "SE" || ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            fail "test_mode reaches [get_full_name $pin], which is not a clock gate test enable"
        }
    }
    set_disable_timing -from CLK -to SE [get_cells -of_objects $test_enables]
}

# The top constraints give the boundary 40 ps more hold uncertainty for the partition's clock
# skew, which the flat netlist now carries itself. The pins' own uncertainties are removed, both
# setup and hold, so that those pins take the clock's again and the allowance is not counted twice.
unset_clock_uncertainty $boundary_clock_pins

if {[info exists ::env(FLAT_TIMING_SDC)] && $::env(FLAT_TIMING_SDC) ne ""} {
    source $::env(FLAT_TIMING_SDC)
}
set_propagated_clock [all_clocks]

# constraint coverage
# Spare flops have their CLK on the cluster's tie net by design, so their clock pins alone may be
# listed as unclocked.
check_setup -verbose > $out/check_setup_$session.rpt
set stream [open $out/check_setup_$session.rpt]
set report_lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream
set spare_clocks 0
set unclocked_count 0
set other {}
foreach line $report_lines {
    if {[regexp {^Warning: There are ([0-9]+) unclocked register/latch pins\.$} $line -> count]} {
        set unclocked_count $count
    } elseif {[regexp {^  (u_sector_[0-3]/)?spare_[0-9]+_dff/CLK$} $line]} {
        incr spare_clocks
    } elseif {$line ne ""} {
        lappend other $line
    }
}
if {[llength $other] > 0 || $unclocked_count != $spare_clocks} {
    set first [lindex [concat $other $report_lines] 0]
    fail "constraints leave part of the design untimed in $mode at [string toupper $corner] ('$first', see $out/check_setup_$session.rpt)"
}
puts "spare flop clock pins left unclocked in $mode at [string toupper $corner]: $spare_clocks"

# worst slack over the whole design
if {$corner eq "ss"} {
    set check setup
    set delay max
} else {
    set check hold
    set delay min
}
report_checks -path_delay $delay -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $out/paths_$session.rpt
set worst [worst_slack -$delay]
if {![string is double -strict $worst] || abs($worst) > 1e20} {
    fail "no constrained $check path in $mode"
}
figure ${check}_slack_$session $worst
set crossing_report [open $out/crossings_$session.rpt w]
set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
puts $crossing_report [format "%-23s %8.1f  %s -> %s" worst [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]

# Only the pins that carry data in the mode count as crossings. In shift they are the chain
# links, which run from the top's scan ports straight to the partition pins.
if {$mode eq "shift"} {
    set partition_inputs {scan_in[*]}
    set partition_outputs {scan_out[*]}
} else {
    set partition_inputs {rst_n in_valid in_data[*] out_ready}
    set partition_outputs {in_ready out_valid out_data[*] idle}
}

proc crossing_pins {sector names} {
    set pins {}
    foreach name $names {
        lappend pins {*}[get_pins $sector/$name]
    }
    return $pins
}

proc worst_through {pins delay} {
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return {}
    }
    return [lindex $ends 0]
}

# register clock pins among the given pins' instances, split by level
proc register_clocks {pins sector inside} {
    set clocks {}
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[string match $sector/* $name] != $inside} continue
        foreach clock [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
            dict set clocks [get_full_name $clock] $clock
        }
    }
    return [dict values $clocks]
}

# Each register's own latency is taken midway between its early and late arrival, as the budgets
# do, so that the derate spread does not count as skew.
proc latency_range {clocks} {
    set early {}
    set late {}
    set middle {}
    foreach clock $clocks {
        set min [get_property $clock arrival_min_rise]
        set max [get_property $clock arrival_max_rise]
        if {![string is double -strict $min] || ![string is double -strict $max]} {
            fail "no clock arrival at [get_full_name $clock]"
        }
        lappend early $min
        lappend late $max
        lappend middle [expr {($min + $max) / 2.0}]
    }
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
        [tcl::mathfunc::min {*}$middle] [tcl::mathfunc::max {*}$middle]]
}

set clock_report [open $out/port_registers_$session.rpt w]
foreach sector $sectors {
    set into [crossing_pins $sector $partition_inputs]
    set outof [crossing_pins $sector $partition_outputs]

    # slack by direction
    foreach direction {to_partition to_top} pins [list $into $outof] {
        set path [worst_through $pins $delay]
        if {$path eq ""} {
            fail "no $check path $direction through the $mode pins of $sector"
        }
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
            fail "$check slack '$slack' $direction at $sector is not a number"
        }
        figure ${check}_slack_${session}_${sector}_$direction $slack
        puts $crossing_report [format "%-10s %-12s %8.1f  %s -> %s" $sector $direction $slack \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }

    # The port register clocks are the same tree in every mode, so they are measured in func.
    if {$mode ne "func"} continue

    # registers on both sides of the boundary
    set port_capture [register_clocks [get_fanout -from $into -flat -endpoints_only] $sector 1]
    set spine_launch [register_clocks [get_fanin -to $into -flat -startpoints_only] $sector 0]
    set port_launch [register_clocks [get_fanin -to $outof -flat -startpoints_only] $sector 1]
    set spine_capture [register_clocks [get_fanout -from $outof -flat -endpoints_only] $sector 0]
    foreach group {port_capture spine_launch port_launch spine_capture} {
        if {![llength [set $group]]} {
            fail "no [string map {_ { }} $group] register found at $sector"
        }
        puts $clock_report "$sector $group [llength [set $group]]"
        foreach clock [set $group] {
            puts $clock_report "  [get_full_name $clock]"
        }
    }

    # insertion delay on each side, and the skew that eats into hold in each direction
    lassign [latency_range [concat $port_capture $port_launch]] port_min port_max
    lassign [latency_range [concat $spine_launch $spine_capture]] spine_min spine_max
    figure clock_${session}_${sector}_port_min $port_min
    figure clock_${session}_${sector}_port_max $port_max
    figure clock_${session}_${sector}_spine_min $spine_min
    figure clock_${session}_${sector}_spine_max $spine_max
    lassign [latency_range $port_capture] - - - capture_latest
    lassign [latency_range $spine_launch] - - launch_earliest -
    figure skew_${session}_${sector}_to_partition [expr {$capture_latest - $launch_earliest}]
    lassign [latency_range $spine_capture] - - - capture_latest
    lassign [latency_range $port_launch] - - launch_earliest -
    figure skew_${session}_${sector}_to_top [expr {$capture_latest - $launch_earliest}]
}
close $clock_report
close $crossing_report
if {$mode ne "func"} {
    file delete $out/port_registers_$session.rpt
}

puts $figures "COMPLETE $session"
close $figures
