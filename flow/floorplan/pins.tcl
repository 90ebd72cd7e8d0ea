# ============================================================================
# pins.tcl : ordered pin rows along a die edge
# ============================================================================

set pin_depth 0.300

# Places the ports in the given order from start to end (um) along one die
# edge, taking the layers in turn, each pin centred on a track of its layer.
proc place_pin_row {ports edge start end layers} {
    global pin_depth
    set count [llength $ports]
    if {$count == 0} {
        return
    }
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$tech getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set pitch [expr {($end - $start) / double($count)}]

    foreach layer_name $layers {
        set layer [$tech findLayer $layer_name]
        set grid  [$block findTrackGrid $layer]
        if {$edge in {north south}} {
            lassign [$grid getGridPatternX 0] origin lines step
        } else {
            lassign [$grid getGridPatternY 0] origin lines step
        }
        set track($layer_name) [list [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}]]
        set width($layer_name) [expr {double([$layer getWidth]) / $dbu}]
        if {$pitch * [llength $layers] < 2 * [lindex $track($layer_name) 1]} {
            error "$count pins do not fit between $start and $end um on $layers"
        }
    }

    set index 0
    foreach port $ports {
        set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
        lassign $track($layer_name) origin step
        set position [expr {$start + ($index + 0.5) * $pitch}]
        set position [expr {$origin + round(($position - $origin) / $step) * $step}]
        set inset [expr {$pin_depth / 2.0}]
        switch $edge {
            north {
                set location [list $position [expr {[$die yMax] / double($dbu) - $inset}]]
                set size     [list $width($layer_name) $pin_depth]
            }
            south {
                set location [list $position [expr {[$die yMin] / double($dbu) + $inset}]]
                set size     [list $width($layer_name) $pin_depth]
            }
            west {
                set location [list [expr {[$die xMin] / double($dbu) + $inset}] $position]
                set size     [list $pin_depth $width($layer_name)]
            }
            east {
                set location [list [expr {[$die xMax] / double($dbu) - $inset}] $position]
                set size     [list $pin_depth $width($layer_name)]
            }
        }
        place_pin -pin_name $port -layer $layer_name -location $location \
            -pin_size $size -placed_status
        incr index
    }
}

# Port names of a bus, bit 0 first, or the one scalar port of that name
proc bus_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} {
            lappend bits [list 0 $port]
        } elseif {[regexp {^(\w+)\[(\d+)\]$} $port -> base bit] && $base eq $name} {
            lappend bits [list $bit $port]
        }
    }
    if {![llength $bits]} {
        error "no port $name"
    }
    return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

# Port names of several buses and scalars, in the order given
proc port_group {names} {
    set ports {}
    foreach name $names {
        lappend ports {*}[bus_bits $name]
    }
    return $ports
}
