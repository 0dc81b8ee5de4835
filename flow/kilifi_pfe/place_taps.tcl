# Each tap's clock gate goes into the spine row beside its partition's clk pin, in the first
# free sites from the partition edge, so the gated clock net is a short stub. The gates are
# fixed before global placement, and the tap controllers settle around them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {20 * $dbu}]

foreach sector {0 1 2 3} {
    set partition [$block findInst u_sector_$sector]
    set gate [$block findInst "u_tap_$sector.u_clock_gate/u_icg"]
    if {$gate eq "NULL"} {
        utl::error FLW 750 "No clock gate for tap $sector."
    }
    set pin_box [[$partition findITerm clk] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set spine_to_west [expr {$pin_x < ([[$partition getBBox] xMin] + [[$partition getBBox] xMax]) / 2}]

    # spine row at the pin's height
    set row ""
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {[$box yMin] <= $pin_y && $pin_y < [$box yMax] && [$box xMin] <= $pin_x + $reach && $pin_x - $reach <= [$box xMax]} {
            set row $candidate
        }
    }
    if {$row eq ""} {
        utl::error FLW 751 "No spine row beside the clk pin of u_sector_$sector."
    }
    set row_box [$row getBBox]

    # placed cells in that row: endcaps and taps
    set taken {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$inst isPlaced] && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
            lappend taken [list [$box xMin] [$box xMax]]
        }
    }

    # first free span from the partition side
    set width [[$gate getMaster] getWidth]
    set site [[$row getSite] getWidth]
    if {$spine_to_west} {
        set x [expr {[$row_box xMax] - $width}]
        set step [expr {-$site}]
    } else {
        set x [$row_box xMin]
        set step $site
    }
    while {$x >= [$row_box xMin] && $x + $width <= [$row_box xMax]} {
        set clear 1
        foreach span $taken {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            break
        }
        incr x $step
    }
    if {!$clear} {
        utl::error FLW 752 "No free sites for the clock gate of tap $sector."
    }
    $gate setOrient [$row getOrient]
    $gate setLocation $x [$row_box yMin]
    $gate setPlacementStatus FIRM
    utl::info FLW 753 [format "Clock gate of tap %d at %.3f %.3f, %.1f um from its clk pin." $sector \
        [expr {double($x) / $dbu}] [expr {double([$row_box yMin]) / $dbu}] \
        [expr {double(abs($x + $width / 2 - $pin_x) + abs([$row_box yMin] - $pin_y)) / $dbu}]]
}

# spare clusters around the fixed gates, when the configuration plans them (SPARES = 1)
if {[info exists ::env(SPARE_PITCH)]} {
    source [file join [file dirname [info script]] .. lib spares.tcl]
}
