# pfe_sector floorplan, drawn as the east instance with the spine to the west.
# The flow sources this file three times in the floorplan stage: before the core exists
# (PRE_FLOORPLAN_TCL), right after it is made (FOOTPRINT_TCL) and for the grid (PDN_TCL).
# Each part acts on what the database holds at that point.
set flow_lib [file normalize [file join [file dirname [info script]] .. lib]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc sector_macros {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set macros {}
    foreach entry [lsort -dictionary -index 0 $found] {
        lappend macros [lindex $entry 1]
    }
    return $macros
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Fakeram pins sit on the west edge on M4, so MY faces them east and R0 west. Macro corners
# go on the M4 pitch vertically and on the site grid horizontally.
proc place_sector_macro {inst x y orientation} {
    set x [snap_down $x $::sector_site_width]
    set y [snap_down $y $::sector_pin_pitch]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

lassign [master_size fakeram_256x128] map_width map_height
lassign [master_size fakeram_256x64] bank_width bank_height
lassign [master_size fakeram7_256x32] pillar_width pillar_height
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set pin_pitch [expr {double([[[[ord::get_db] getTech] findLayer M4] getPitch]) / $dbu}]
set ::sector_site_width $site_width
set ::sector_pin_pitch $pin_pitch
set channel $::env(SECTOR_CHANNEL)
set keep_out $::env(MACRO_ROWS_HALO_X)

if {[llength [$block getRows]] == 0} {
    # scan netlist
    source [file join $flow_lib scan.tcl]
    swap_scan_flops
    read_sdc $::env(SCAN_SDC_FILE)

    # area of the scan netlist and the macros
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }

    # The east column sets the height: the map pair at the top, the pillar table at the
    # bottom and 14 um of rows between them for the allocator. The width then gives the
    # starting utilization.
    set core_area [expr {($cell_area + $macro_area) / ($::env(SECTOR_UTILIZATION) / 100.0)}]
    set core_height [snap_up [expr {$map_height + $pillar_height + 14.0}] $row_height]
    set core_width [snap_up [expr {$core_area / $core_height}] $site_width]
    set margin [expr {4 * $row_height}]
    set die_width [expr {$core_width + 2 * $margin}]
    set die_height [expr {$core_height + 2 * $margin}]
    set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
    set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
        [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
    utl::info FLW 720 [format "Cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um." \
        $cell_area $macro_area $core_width $core_height $die_width $die_height]

} elseif {![[lindex [sector_macros fakeram_256x64] 0] isPlaced]} {
    set core [$block getCoreArea]
    set core_left [expr {double([$core xMin]) / $dbu}]
    set core_bottom [expr {double([$core yMin]) / $dbu}]
    set core_right [expr {double([$core xMax]) / $dbu}]
    set core_top [expr {double([$core yMax]) / $dbu}]

    # east column: the map pair faces the street at the top, the pillar table faces the
    # allocator from the bottom right corner
    lassign [sector_macros fakeram_256x128] map_0 map_1
    set map_bottom [snap_down [expr {$core_top - $map_height}] $pin_pitch]
    set map_west [expr {$core_right - 2 * $map_width - $channel}]
    place_sector_macro $map_0 $map_west $map_bottom MY
    place_sector_macro $map_1 [expr {$core_right - $map_width}] $map_bottom R0
    set pillar_table [lindex [sector_macros fakeram7_256x32] 0]
    place_sector_macro $pillar_table [expr {$core_right - $pillar_width}] [snap_up $core_bottom $pin_pitch] R0

    # Bank tiers: B0 to B3 along the south edge, B4 to B7 along the north edge, west to east.
    # Each pair shares a pin channel that opens onto the central band, and the pairs and the
    # map pair stand back to back with only the keep-outs between them, so no short rows
    # are left there. The port band takes the rest of the width on the west.
    set back_gap [expr {2 * $keep_out}]
    set tier_width [expr {4 * $bank_width + 2 * $channel + $back_gap}]
    set tier_west [expr {$map_west - $back_gap - $tier_width}]
    set port_band [expr {$tier_west - $core_left}]
    if {$port_band < 15.0} {
        utl::error FLW 721 [format "The port band is %.1f um wide, under 15 um." $port_band]
    }
    set banks [sector_macros fakeram_256x64]
    set tiers [list [snap_up $core_bottom $pin_pitch] [snap_down [expr {$core_top - $bank_height}] $pin_pitch]]
    foreach tier {0 1} {
        set y [lindex $tiers $tier]
        set x $tier_west
        foreach pair {0 1} {
            set first [expr {4 * $tier + 2 * $pair}]
            place_sector_macro [lindex $banks $first] $x $y MY
            place_sector_macro [lindex $banks [expr {$first + 1}]] [expr {$x + $bank_width + $channel}] $y R0
            set x [expr {$x + 2 * $bank_width + $channel + $back_gap}]
        }
    }
    utl::info FLW 722 [format "Port band %.1f um, central band %.1f um high." \
        $port_band [expr {$core_top - $core_bottom - 2 * $bank_height}]]

    # Pins on the west edge: scan and test at the south end, then in_* below the middle,
    # clk between rst_n and idle at the middle, and out_* above it.
    source [file join $flow_lib pins.tcl]
    set middle [expr {($core_bottom + $core_top) / 2}]
    set test_pins [concat [port_bits test_mode] [port_bits scan_en] [port_bits scan_in] [port_bits scan_out]]
    set in_pins [concat [port_bits in_valid] [port_bits in_data] [port_bits in_ready]]
    set out_pins [concat [port_bits out_ready] [port_bits out_valid] [port_bits out_data]]
    set bus_pitch 6
    set bus_span [expr {$bus_pitch * $pin_pitch}]
    place_edge_pins west M4 $test_pins [expr {$core_bottom + 2.0}] $bus_pitch
    place_edge_pins west M4 $in_pins [expr {$middle - 2.0 - [llength $in_pins] * $bus_span}] $bus_pitch
    place_edge_pins west M4 [list rst_n clk idle] [expr {$middle - 0.5}] 10
    place_edge_pins west M4 $out_pins [expr {$middle + 2.0}] $bus_pitch

} else {
    # power grid: M1 and M2 rails, M5 and M6 straps, block pins on M6
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS

    define_pdn_grid -name core -voltage_domains CORE -pins M6
    add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
    # Straps at 5.4 um left 1.36% of drop on the rails between the SRAM rows, against 1%.
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    # SRAM supply pins are M4 rails across the macro: M5 straps cross them and meet the M6
    # straps above.
    define_pdn_grid -name sram -voltage_domains CORE -macro \
        -cells {fakeram_256x128 fakeram_256x64 fakeram7_256x32} -halo {2 2 2 2}
    add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
    add_pdn_connect -grid sram -layers {M4 M5}
    add_pdn_connect -grid sram -layers {M5 M6}
}
