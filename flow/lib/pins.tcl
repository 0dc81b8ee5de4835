# Ordered pin placement along one die edge, on the routing tracks of the pin layer

# Track positions (um) of a layer across an edge: y for west and east, x for south and north.
proc edge_tracks {layer_name edge} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set dbu [$block getDbUnitsPerMicron]
    if {$edge in {west east}} {
        set positions [$grid getGridY]
    } else {
        set positions [$grid getGridX]
    }
    set tracks {}
    foreach position $positions {
        lappend tracks [expr {double($position) / $dbu}]
    }
    return $tracks
}

# Place the named ports in order from start (um along the edge, from the south or west end),
# one every pitch tracks. Returns the position after the last pin.
proc place_edge_pins {edge layer_name names start pitch} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set tracks [edge_tracks $layer_name $edge]

    set index 0
    while {$index < [llength $tracks] && [lindex $tracks $index] < $start} {
        incr index
    }
    foreach name $names {
        if {$index >= [llength $tracks]} {
            utl::error FLW 711 "The $edge edge has no track left for $name."
        }
        set along [lindex $tracks $index]
        switch $edge {
            west {set location [list [expr {double([$die xMin]) / $dbu}] $along]}
            east {set location [list [expr {double([$die xMax]) / $dbu}] $along]}
            south {set location [list $along [expr {double([$die yMin]) / $dbu}]]}
            north {set location [list $along [expr {double([$die yMax]) / $dbu}]]}
        }
        place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
        incr index $pitch
    }
    return [lindex $tracks [expr {min($index, [llength $tracks] - 1)}]]
}

# The bits of a port in ascending index order, or the port itself when it is a scalar.
proc port_bits {base} {
    set bus_pattern [format {^%s\[([0-9]+)\]$} $base]
    set bits {}
    foreach port [[ord::get_db_block] getBTerms] {
        set name [$port getName]
        if {$name eq $base} {
            lappend bits [list $name -1]
        } elseif {[regexp $bus_pattern $name -> index]} {
            lappend bits [list $name $index]
        }
    }
    set names {}
    foreach bit [lsort -integer -index 1 $bits] {
        lappend names [lindex $bit 0]
    }
    return $names
}
