# pfe_sector clock tree hooks, sourced before the tree (PRE_CTS_TCL) and after it (POST_CTS_TCL)
set block [ord::get_db_block]

if {![info exists ::sector_sram_clocks]} {
    # The tree builder puts SRAMs on a macro tree of their own, which arrives well ahead of the
    # flops. Their clock pins leave the clock net here and join the register tree afterwards.
    set ::sector_sram_clocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set pin [$inst findITerm clk]
            lappend ::sector_sram_clocks $pin
            $pin disconnect
        }
    }
    utl::info FLW 730 "Took [llength $::sector_sram_clocks] SRAM clock pins off the clock net."

} else {
    # leaf nets of the register tree and the places of their buffers
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set sinks 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            } elseif {[[$term getMTerm] getName] eq "CLK"} {
                incr sinks
            }
        }
        if {$driver ne "" && $sinks > 0} {
            set box [$driver getBBox]
            lappend leaves [list $driver [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }

    # Each SRAM clock pin gets a buffer of its own beside the nearest leaf buffer, fed from the
    # same parent net. On the leaf net itself, the wire to the macro's pin made the flops there
    # up to 130 ps late at FF once routed, which broke their hold.
    set index 0
    foreach pin $::sector_sram_clocks {
        set box [$pin getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        set best 0
        foreach leaf $leaves {
            lassign $leaf driver x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $driver
                set best $distance
            }
        }

        set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_sram_$index]
        set net [odb::dbNet_create $block clknet_sram_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        $pin connect $net
        $buffer setLocation {*}[$nearest getLocation]
        $buffer setPlacementStatus PLACED
        incr index
    }
    global_connect
    utl::info FLW 731 "Joined [llength $::sector_sram_clocks] SRAM clock pins to the register tree."

    # Port budgets count from the built tree, so the constraints are read again before repair.
    set ::clock_tree_built 1
    read_sdc $::env(SECTOR_SDC_FILE)
    read_sdc $::env(SCAN_SDC_FILE)
    estimate_parasitics -placement

    # Function paths and scan links are repaired in two passes with their own hold margins. A
    # chain link joins neighbouring flops on one leaf and never meets the spine, and most links
    # have 10 to 20 ps of hold slack unaided, so the function margin would buffer nearly every SI
    # pin. The SI checks are set aside for the first pass only. OpenSTA keeps them whatever
    # scan_en holds.
    set scan_flops [get_lib_cells */SDFH*]
    set_disable_timing -from CLK -to SI $scan_flops
    repair_timing_helper
    unset_disable_timing -from CLK -to SI $scan_flops
    repair_timing -hold -hold_margin $::env(SHIFT_HOLD_SLACK_MARGIN) -verbose
    detailed_placement
    check_placement -verbose
}
