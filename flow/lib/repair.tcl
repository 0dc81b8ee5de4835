# Repair round on a routed database: timing repair on its extracted parasitics, delay buffers at
# listed hold endpoints and a reroute of listed nets, written as 6_1_fill.odb of the repair variant
# for the flow's final steps
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_repair_start.odb 6_repair_start.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# The flow applies its cell list stage by stage, and this run script is not one of its stages.
# Without it, hold repair picked HB1xp67 and HB4xp67 delay cells and put one on a long wire.
set_dont_use $::env(DONT_USE_CELLS)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_repair_start.spef
}

# The flow's SDC names the port budgets' reference pin as the clock tree step found it, on
# placement parasitics. Sign-off finds the pin nearest the mean arrival on the extracted layout,
# which in top run 08 was another pin, with a later arrival: the round saw npu_ready's paths at
# +4.1 ps while sign-off had them at -1.9 ps, and after the round at -10.1 ps. REPAIR_SDC_FILES
# names the project's constraints, read again here on the extracted parasitics, so that the
# budgets count from the same pin as sign-off's.
if {[info exists ::env(REPAIR_SDC_FILES)] && [llength $::env(REPAIR_SDC_FILES)]} {
    set ::clock_tree_built 1
    foreach sdc $::env(REPAIR_SDC_FILES) {
        source $sdc
    }
    set_propagated_clock [all_clocks]
    report_worst_slack -max
    report_worst_slack -min
}

# cells as routed
array set start_master {}
array set start_place {}
foreach inst [$block getInsts] {
    set start_master([$inst getName]) [[$inst getMaster] getName]
    set start_place([$inst getName]) [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# one delay buffer in front of each listed hold endpoint
set index 0
foreach pin_name $::env(REPAIR_HOLD_PINS) {
    set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    insert_buffer -buffer_cell $::env(REPAIR_HOLD_CELL) -load_pins $pin \
        -buffer_name repair_hold_$index -net_name repair_hold_${index}_net
    incr index
}
utl::info FLW 780 "Inserted $index listed hold buffers."

# A net that the round makes or splits has no extracted parasitics until it is rerouted: the
# timing repair below judges it by wire-load models (EST-0027), that is with no wire at all.
# On end-to-end run 03's top each round's slew repair put a BUFx16f on the 80-load net that
# npu_ready's XNOR2 drives to the merge's skid register; the timing repair passed the split nets,
# and once routed each split cost about 20 ps, which took those paths from +10.8 ps to -29.8 ps.
# Placement and global-route estimates of such a net miss most of its routed resistance too.
# REPAIR_DESIGN_HOLD_SLACK (ps) therefore keeps the slew repair off every net on the worst path
# to each endpoint whose setup slack is below it, unless a pin of the net reaches
# REPAIR_DESIGN_HOLD_SLEW (ps, the cells' max_transition), a miss that sign-off would see too.
# REPAIR_SETUP_MOVES limits the timing repair to moves that keep every net as routed (sizing,
# Vt swap, pin swap), so that each move is judged on extracted parasitics.
set held_nets {}
if {[info exists ::env(REPAIR_DESIGN_HOLD_SLACK)] && $::env(REPAIR_DESIGN_HOLD_SLACK) ne ""} {
    set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $::env(REPAIR_DESIGN_HOLD_SLACK)]
    set held {}
    set over 0
    foreach path_end $paths {
        foreach pin [[$path_end path] pins] {
            # The query gives no net for a top-level port: its net has the port's name.
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "NULL" && [get_ports -quiet [get_full_name $pin]] ne ""} {
                set net [get_nets -quiet [get_full_name $pin]]
            }
            if {$net in {"" NULL} || [dict exists $held [get_full_name $net]]} {
                continue
            }
            set worst 0.0
            foreach net_pin [get_pins -quiet -of_objects $net] {
                set worst [expr {max($worst, [get_property $net_pin slew_max])}]
            }
            if {$worst >= $::env(REPAIR_DESIGN_HOLD_SLEW)} {
                incr over
                continue
            }
            dict set held [get_full_name $net] $net
        }
    }
    set held_nets [dict values $held]
    if {[llength $held_nets]} {
        set_dont_touch $held_nets
    }
    utl::info FLW 789 "Slew repair holds off [llength $held_nets] nets on the worst paths of\
        [llength $paths] endpoints below $::env(REPAIR_DESIGN_HOLD_SLACK) ps of setup slack;\
        $over such nets reach $::env(REPAIR_DESIGN_HOLD_SLEW) ps and stay open to it."
}
if {[info exists ::env(MAX_WIRE_LENGTH_UM)]} {
    repair_design -slew_margin $::env(SLEW_MARGIN) -max_wire_length $::env(MAX_WIRE_LENGTH_UM)
} else {
    repair_design -slew_margin $::env(SLEW_MARGIN)
}
if {[llength $held_nets]} {
    unset_dont_touch $held_nets
}
if {[info exists ::env(REPAIR_SETUP_MOVES)] && $::env(REPAIR_SETUP_MOVES) ne ""} {
    repair_timing -setup -setup_margin $::env(REPAIR_SETUP_SLACK_MARGIN) -repair_tns 100 -verbose \
        -sequence $::env(REPAIR_SETUP_MOVES)
} else {
    repair_timing -setup -setup_margin $::env(REPAIR_SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_SLACK_MARGIN) -verbose

# A register far from its leaf buffer gets a slow clock edge (top run 08: 69 ps at TT, 93 um
# from the buffer). Such a register moves to the nearest leaf buffer of the same tree, whose
# latency the tree builder balanced with the first one, or where no leaf lies near enough, gets
# a clock buffer of its own beside it. REPAIR_CLOCK_SINK_UM gives the distance. Clock gates and
# partition clock pins keep their leaves, since the partitions' clock balance rests on them.
set clock_nets {}
if {$::env(REPAIR_CLOCK_SINK_UM) > 0} {
    set limit [expr {$::env(REPAIR_CLOCK_SINK_UM) * [$block getDbUnitsPerMicron]}]
    set sink_master [[ord::get_db] findMaster $::env(REPAIR_CLOCK_SINK_CELL)]
    set leaves {}
    foreach inst [$block getInsts] {
        if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree]} {
            dict lappend leaves $tree $inst
        }
    }
    set index 0
    dict for {tree buffers} $leaves {
        foreach buffer $buffers {
            set net [[$buffer findITerm Y] getNet]
            lassign [$buffer getLocation] bx by
            foreach term [$net getITerms] {
                set inst [$term getInst]
                # A spare flop that a metal-only ECO put on this leaf keeps it, since its
                # instance is do-not-touch and the move would be a change of its own.
                if {[$term isOutputSignal] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
                    continue
                }
                lassign [$inst getLocation] x y
                if {abs($x - $bx) + abs($y - $by) <= $limit} {
                    continue
                }
                set nearest NULL
                set best $limit
                foreach other $buffers {
                    lassign [$other getLocation] ox oy
                    set distance [expr {abs($x - $ox) + abs($y - $oy)}]
                    if {$other ne $buffer && $distance < $best} {
                        set nearest $other
                        set best $distance
                    }
                }
                $term disconnect
                dict set clock_nets [$net getName] $net
                if {$nearest ne "NULL"} {
                    set target [[$nearest findITerm Y] getNet]
                    utl::info FLW 788 [format "%s moved from %s to %s, %.1f um away." [$inst getName] \
                        [$buffer getName] [$nearest getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
                } else {
                    set local [odb::dbInst_create $block $sink_master repair_clock_$index]
                    set target [odb::dbNet_create $block repair_clock_${index}_net]
                    $target setSigType CLOCK
                    foreach pin [$local getITerms] {
                        if {[$pin isInputSignal]} {
                            $pin connect $net
                        } elseif {[$pin isOutputSignal]} {
                            $pin connect $target
                        }
                    }
                    $local setLocation $x $y
                    $local setPlacementStatus PLACED
                    utl::info FLW 787 "[$inst getName] gets clock buffer repair_clock_$index on [$buffer getName], no other leaf of its tree within the limit."
                    incr index
                }
                $term connect $target
                dict set clock_nets [$target getName] $target
            }
        }
    }
}

# Only new and resized cells may move, so the rest are locked around legalization.
set changed {}
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists start_master($name)] || $start_master($name) ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        lappend unchanged $inst
    }
}
foreach inst $unchanged {
    $inst setPlacementStatus LOCKED
}

# A new cell that abuts a flop can leave the flop's scan input without an access point, and the
# router then stops (DRT-1231, top run 07). REPAIR_PADDING_SITES keeps new cells that many sites
# from their neighbours.
if {[info exists ::env(REPAIR_PADDING_SITES)] && $::env(REPAIR_PADDING_SITES) > 0} {
    foreach inst $changed {
        dpl::set_padding_inst $inst $::env(REPAIR_PADDING_SITES) $::env(REPAIR_PADDING_SITES)
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
global_connect
utl::info FLW 783 "[llength $changed] cells added or resized."

# Every signal net on a changed cell is rerouted, and the listed nets from scratch with them.
set dirty {}
foreach inst $changed {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set dirty [$net getName] $net
        }
    }
}
dict for {name net} $clock_nets {
    dict set dirty $name $net
}
foreach net_name $::env(REPAIR_REROUTE_NETS) {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        utl::error FLW 781 "No net $net_name in the routed database."
    }
    dict set dirty $net_name $net
}
dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 784 "[dict size $dirty] nets to reroute."
global_route -end_incremental

# The router can stop on a pin that a new cell left without an access point (DRT-1231), on a net
# that was not touched. The wires of every net on that pin's cell are then destroyed too and the
# routing is run again, at most three times. The pin names come from the stage's log.
set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/repair_route_drc.rpt -verbose 1} message]} {
        break
    }
    if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
        error $message
    }
    flush stdout
    set stream [open $log_file]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
    close $stream
    global_route -start_incremental
    set count 0
    foreach {match pin_name} $pins {
        # The log gives the name as the database holds it, brackets escaped.
        set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map [list "\\" ""] $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "DRT-1231 names $pin_name, whose cell is not in the database"
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr count
            }
        }
    }
    global_route -end_incremental
    utl::info FLW 786 "Routing stopped at DRT-1231, attempt $attempt: $count more nets rerouted."
}
if {![design_is_routed]} {
    utl::error FLW 782 "Nets are left unrouted after the repair round."
}

# The router can also end with markers that its own passes no longer clear. On the make signoff
# runs of commits 2e6dc86 and 849e61c the first top round ended with 129, most at the input pins
# of the clock tree's BUFx24 buffers, whose nets carry a non-default rule. Sign-off's own check
# passed such a database, but the round must meet the router's rules: the step that follows the
# round, route_clean_stage.tcl, routes those nets again in a session of its own and fails if a
# marker stays. Its report is the one that the last routing above wrote.

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
