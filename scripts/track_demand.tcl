# ============================================================================
# track_demand.tcl : routing track demand by floorplan region
# ============================================================================

source flow/settings.tcl
source flow/$level.tcl
set_thread_count $thread_count

# ============================================================================
# Inputs
# ============================================================================

set database [expr {[info exists ::env(TRACK_DB)] ? $::env(TRACK_DB) : ""}]
if {$database eq "" || ![file isfile $database]} {
    error "track_demand: database '$database' is missing (set TRACK_DB)"
}
set source [expr {[info exists ::env(TRACK_ROUTES)] ? $::env(TRACK_ROUTES) : ""}]
if {$source ni {detailed global}} {
    error "track_demand: TRACK_ROUTES must be detailed or global, not '$source'"
}
set report [expr {[info exists ::env(TRACK_REPORT)] ? $::env(TRACK_REPORT) : "[file rootname $database]_tracks.rpt"}]
set cut_step [expr {[info exists ::env(TRACK_CUT_STEP)] ? $::env(TRACK_CUT_STEP) : 1.0}]

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
if {[$block getName] ne $design_top} {
    error "track_demand: $database holds [$block getName], not $design_top"
}

# Signal layers of the level, lowest first
lassign [split $signal_layers -] bottom_name top_name
set bottom_level [[$tech findLayer $bottom_name] getRoutingLevel]
set top_level    [[$tech findLayer $top_name] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
    set routing_level [$layer getRoutingLevel]
    if {$routing_level >= $bottom_level && $routing_level <= $top_level} {
        lappend layers [$layer getName]
    }
}

# ============================================================================
# Regions
# ============================================================================

# The queue SRAMs split into a west and an east column at the die's middle.
# Over a column only the layers that the SRAM does not obstruct are counted.
set die    [$block getDieArea]
set core   [$block getCoreArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set columns(west) {}
set columns(east) {}
set obstructed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $sram_masters} continue
    set box [$inst getBBox]
    set side [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "west" : "east"}]
    lappend columns($side) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach shape [$master getObstructions] {
        set name [[$shape getTechLayer] getName]
        if {$name ni $obstructed} {
            lappend obstructed $name
        }
    }
}

set column_layers {}
foreach name $layers {
    if {$name ni $obstructed} {
        lappend column_layers $name
    }
}

foreach side {west east} {
    if {![llength $columns($side)]} {
        error "track_demand: region $side column is missing, no $sram_masters SRAM on the $side half of $database"
    }
    set hull [lindex $columns($side) 0]
    foreach box $columns($side) {
        lassign $hull x0 y0 x1 y1
        lassign $box a0 b0 a1 b1
        set hull [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
    }
    set hulls($side) $hull
}
lassign $hulls(west) west_x0 west_y0 west_x1 west_y1
lassign $hulls(east) east_x0 east_y0 east_x1 east_y1
set columns_south [expr {min($west_y0, $east_y0)}]
set columns_north [expr {max($west_y1, $east_y1)}]

set regions [list \
    strip   [list [$core xMin] $columns_north [$core xMax] [$core yMax]] $layers \
    channel [list $west_x1 $columns_south $east_x0 $columns_north] $layers \
    west    $hulls(west) $column_layers \
    east    $hulls(east) $column_layers]

foreach {name box region_layers} $regions {
    lassign $box x0 y0 x1 y1
    if {$x1 <= $x0 || $y1 <= $y0} {
        error "track_demand: region $name is empty ($box)"
    }
    if {![llength $region_layers]} {
        error "track_demand: region $name has no free signal layer"
    }
}

# ============================================================================
# Tracks and supply straps
# ============================================================================

# A track is lost along a strap where its wire would come closer to the
# strap than the layer's spacing. The list of free stretches per track is
# kept as blocked intervals along the track.
foreach name $layers {
    set layer [$tech findLayer $name]
    set grid  [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "track_demand: no track grid on $name"
    }
    set horizontal($name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set coords {}
    if {$horizontal($name)} {
        set patterns [$grid getNumGridPatternsY]
    } else {
        set patterns [$grid getNumGridPatternsX]
    }
    for {set i 0} {$i < $patterns} {incr i} {
        if {$horizontal($name)} {
            lassign [$grid getGridPatternY $i] origin count step
        } else {
            lassign [$grid getGridPatternX $i] origin count step
        }
        for {set k 0} {$k < $count} {incr k} {
            lappend coords [expr {$origin + $k * $step}]
        }
    }
    set tracks($name) [lsort -integer -unique $coords]
    set keep($name) [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set blocked($name) [dict create]
}

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            set name [[$sbox getTechLayer] getName]
            if {$name ni $layers} continue
            if {$horizontal($name)} {
                set low  [expr {[$sbox yMin] - $keep($name)}]
                set high [expr {[$sbox yMax] + $keep($name)}]
                set span [list [$sbox xMin] [$sbox xMax]]
            } else {
                set low  [expr {[$sbox xMin] - $keep($name)}]
                set high [expr {[$sbox xMax] + $keep($name)}]
                set span [list [$sbox yMin] [$sbox yMax]]
            }
            set index [expr {max(0, [lsearch -sorted -integer -bisect $tracks($name) $low] + 1)}]
            while {$index < [llength $tracks($name)] && [lindex $tracks($name) $index] < $high} {
                dict lappend blocked($name) $index $span
                incr index
            }
        }
    }
}

# Free length of the layer's tracks inside a box, and the track count
proc free_tracks {name box} {
    global tracks blocked horizontal
    lassign $box x0 y0 x1 y1
    if {$horizontal($name)} {
        lassign [list $y0 $y1 $x0 $x1] across0 across1 along0 along1
    } else {
        lassign [list $x0 $x1 $y0 $y1] across0 across1 along0 along1
    }
    set count 0
    set free  0
    set index [expr {max(0, [lsearch -sorted -integer -bisect $tracks($name) $across0])}]
    for {} {$index < [llength $tracks($name)]} {incr index} {
        set coord [lindex $tracks($name) $index]
        if {$coord < $across0} continue
        if {$coord >= $across1} break
        incr count
        set spans {}
        if {[dict exists $blocked($name) $index]} {
            foreach span [dict get $blocked($name) $index] {
                lassign $span a b
                set a [expr {max($a, $along0)}]
                set b [expr {min($b, $along1)}]
                if {$b > $a} {
                    lappend spans [list $a $b]
                }
            }
        }
        set lost 0
        set reach $along0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span a b
            set a [expr {max($a, $reach)}]
            if {$b > $a} {
                incr lost [expr {$b - $a}]
                set reach $b
            }
        }
        incr free [expr {$along1 - $along0 - $lost}]
    }
    return [list $count $free]
}

# ============================================================================
# Routes
# ============================================================================

foreach name $layers {
    set segments($name) {}
}

proc add_segment {name x0 y0 x1 y1} {
    global segments
    if {[info exists segments($name)] && ($x0 != $x1 || $y0 != $y1)} {
        lappend segments($name) [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
            [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
    }
}

if {$source eq "detailed"} {
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        set previous {}
        while {1} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} break
            if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                    $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                set previous {}
            } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                if {$op == $odb::dbWireDecoder_POINT} {
                    set point [$decoder getPoint]
                } else {
                    set point [lrange [$decoder getPoint_ext] 0 1]
                }
                if {[llength $previous]} {
                    add_segment [[$decoder getLayer] getName] {*}$previous {*}$point
                }
                set previous $point
            }
        }
    }
} else {
    # Global route as the route stage runs it, read back from its segments
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $routing_adjustment
    pin_access
    global_route -congestion_iterations 10 -allow_congestion -verbose
    set segment_file [file rootname $report]_segments.txt
    write_global_route_segments $segment_file
    set handle [open $segment_file]
    while {[gets $handle line] >= 0} {
        if {[llength $line] == 6} {
            lassign $line x0 y0 layer0 x1 y1 layer1
            if {$layer0 eq $layer1} {
                add_segment $layer0 $x0 $y0 $x1 $y1
            }
        }
    }
    close $handle
}

set total 0
foreach name $layers {
    set total [expr {$total + [llength $segments($name)]}]
}
if {$total == 0} {
    error "track_demand: no $source routes in $database"
}

# ============================================================================
# Demand by region and layer
# ============================================================================

# Used length is the wire's centre line inside the region, in any
# direction. A cut is a line across the region, one every cut_step um,
# that crosses the layer's own direction; its free tracks are the region's
# free length over its extent.
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

set handle [open $report w]
puts $handle "track_demand $source routes of $database"
puts $handle [format "%-8s %-6s %6s %10s %10s %7s %6s %9s %7s %9s %7s" \
    region layer tracks free_um used_um usage cuts free_cut peak at_um mean]
set profile [open [file rootname $report]_cuts.tsv w]
puts $profile "region\tdirection\tcut_um\tcrossings\tfree_tracks"
set summary {}

foreach {region box region_layers} $regions {
    lassign $box x0 y0 x1 y1
    foreach direction {horizontal vertical} {
        set direction_layers {}
        foreach name $region_layers {
            if {$horizontal($name) == ($direction eq "horizontal")} {
                lappend direction_layers $name
            }
        }
        if {![llength $direction_layers]} continue

        if {$direction eq "horizontal"} {
            set along0 $x0
            set along1 $x1
        } else {
            set along0 $y0
            set along1 $y1
        }
        set extent [expr {$along1 - $along0}]
        set cut_count [expr {max(1, int([um $extent] / $cut_step))}]
        set pitch [expr {$extent / double($cut_count)}]
        for {set k 0} {$k < $cut_count} {incr k} {
            set crossings($k) 0
        }
        set free_cut_sum 0.0

        foreach name $direction_layers {
            lassign [free_tracks $name $box] count free
            set used 0
            for {set k 0} {$k < $cut_count} {incr k} {
                set layer_crossings($k) 0
            }
            foreach segment $segments($name) {
                lassign $segment a0 b0 a1 b1
                if {$b0 == $b1} {
                    if {$b0 < $y0 || $b0 >= $y1} continue
                    set start [expr {max($a0, $x0)}]
                    set end   [expr {min($a1, $x1)}]
                    set crossing [expr {$direction eq "horizontal"}]
                } else {
                    if {$a0 < $x0 || $a0 >= $x1} continue
                    set start [expr {max($b0, $y0)}]
                    set end   [expr {min($b1, $y1)}]
                    set crossing [expr {$direction eq "vertical"}]
                }
                if {$end <= $start} continue
                incr used [expr {$end - $start}]
                if {!$crossing} continue
                set first [expr {int(ceil(($start - $along0) / $pitch - 0.5))}]
                set last  [expr {int(floor(($end - $along0) / $pitch - 0.5))}]
                for {set k [expr {max(0, $first)}]} {$k <= min($last, $cut_count - 1)} {incr k} {
                    set position [expr {$along0 + ($k + 0.5) * $pitch}]
                    if {$position > $start && $position < $end} {
                        incr layer_crossings($k)
                    }
                }
            }

            set free_cut [expr {$free / double($extent)}]
            set free_cut_sum [expr {$free_cut_sum + $free_cut}]
            set peak 0
            set peak_at 0
            set sum 0
            for {set k 0} {$k < $cut_count} {incr k} {
                incr crossings($k) $layer_crossings($k)
                incr sum $layer_crossings($k)
                if {$layer_crossings($k) > $peak} {
                    set peak $layer_crossings($k)
                    set peak_at $k
                }
            }
            set usage [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]
            puts $handle [format "%-8s %-6s %6d %10.1f %10.1f %6.1f%% %6d %9.1f %6.1f%% %9.2f %6.1f%%" \
                $region $name $count [um $free] [um $used] $usage $cut_count $free_cut \
                [expr {100.0 * $peak / max($free_cut, 1e-9)}] [um [expr {$along0 + ($peak_at + 0.5) * $pitch}]] \
                [expr {100.0 * $sum / $cut_count / max($free_cut, 1e-9)}]]
        }

        # All layers of one direction together
        set peak 0
        set peak_at 0
        set sum 0
        for {set k 0} {$k < $cut_count} {incr k} {
            set position [um [expr {$along0 + ($k + 0.5) * $pitch}]]
            puts $profile [format "%s\t%s\t%.2f\t%d\t%.1f" $region $direction $position $crossings($k) $free_cut_sum]
            incr sum $crossings($k)
            if {$crossings($k) > $peak} {
                set peak $crossings($k)
                set peak_at $position
            }
        }
        set label [expr {$direction eq "horizontal" ? "H" : "V"}]
        puts $handle [format "%-8s %-6s %6s %10s %10s %7s %6d %9.1f %6.1f%% %9.2f %6.1f%%" \
            $region $label+ "" "" "" "" $cut_count $free_cut_sum \
            [expr {100.0 * $peak / $free_cut_sum}] $peak_at [expr {100.0 * $sum / $cut_count / $free_cut_sum}]]
        lappend summary [format "%s %s peak %d of %.0f (%.1f%%)" $region $label $peak $free_cut_sum \
            [expr {100.0 * $peak / $free_cut_sum}]]
    }
}

puts $handle ""
foreach {region box region_layers} $regions {
    lassign $box x0 y0 x1 y1
    puts $handle [format "%-8s %8.3f %8.3f %8.3f %8.3f  %s" $region [um $x0] [um $y0] [um $x1] [um $y1] $region_layers]
}
close $handle
close $profile
puts "track_demand $source: [join $summary {, }] (see $report)"
