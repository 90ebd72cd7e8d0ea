# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

source flow/settings.tcl
source flow/$level.tcl

set stage    [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "5_place"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/$stage.odb"}]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $sram_masters {
    read_lef $lef_dir/$master.lef
}
foreach partition $partitions {
    read_lef build/$partition/views/$partition.lef
}
read_db $database

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures {}
set checked  0

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc expect {condition message} {
    global failures checked
    incr checked
    if {![uplevel 1 [list expr $condition]]} {
        lappend failures $message
    }
}

# ============================================================================
# Utilization at the start
# ============================================================================

# The floorplan stage records the cell area over the free core once the scan
# flops and taps are in
if {$level_kind eq "partition"} {
    set area_report $report_dir/2_floorplan_area.rpt
    set utilization ""
    if {[file exists $area_report]} {
        set handle [open $area_report]
        regexp -line {^utilization\s+([0-9.]+)} [read $handle] -> utilization
        close $handle
    }
    expect {$utilization ne ""} "no utilization line in $area_report"
    if {$utilization ne ""} {
        expect {abs($utilization - $target_util) <= 0.03} \
            "utilization at the floorplan is [format %.3f $utilization], target $target_util"
    }
}

# ============================================================================
# Macros and keep-outs
# ============================================================================

# Side of the macro that holds its signal pins, from the placed pin shapes
proc pin_edge {inst} {
    set box [$inst getBBox]
    set sides {west 0 east 0 south 0 north 0}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set distances [list \
            west  [expr {$x - [$box xMin]}] east  [expr {[$box xMax] - $x}] \
            south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
        set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        dict incr sides $nearest
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
}

# Distance from the pin edge to the core boundary it faces
proc room_beyond {inst edge} {
    global core
    set box [$inst getBBox]
    switch $edge {
        west  { return [um [expr {[$box xMin] - [$core xMin]}]] }
        east  { return [um [expr {[$core xMax] - [$box xMax]}]] }
        south { return [um [expr {[$box yMin] - [$core yMin]}]] }
        north { return [um [expr {[$core yMax] - [$box yMax]}]] }
    }
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        lappend srams $inst
    }
}
expect {[llength $srams] > 0} "no SRAM of $sram_masters in the design"

foreach inst $srams {
    set name [$inst getName]
    set edge [pin_edge $inst]
    set box  [$inst getBBox]
    expect {[room_beyond $inst $edge] >= $keepout_width} \
        "$name faces its pins $edge, toward the core boundary"

    # A soft blockage, at least keepout_width wide, must run along the whole
    # pin edge
    set covered 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        set strip [$blockage getBBox]
        if {$edge in {west east}} {
            set gap     [expr {$edge eq "west" ? [$box xMin] - [$strip xMax] : [$strip xMin] - [$box xMax]}]
            set width   [um [$strip getDX]]
            set overlap [expr {min([$strip yMax], [$box yMax]) - max([$strip yMin], [$box yMin])}]
            set length  [$box getDY]
        } else {
            set gap     [expr {$edge eq "south" ? [$box yMin] - [$strip yMax] : [$strip yMin] - [$box yMax]}]
            set width   [um [$strip getDY]]
            set overlap [expr {min([$strip xMax], [$box xMax]) - max([$strip xMin], [$box xMin])}]
            set length  [$box getDX]
        }
        if {$gap >= 0 && [um $gap] <= 0.5 && $width >= $keepout_width && $overlap >= $length} {
            set covered 1
        }
    }
    expect {$covered} "$name has no keep-out strip of $keepout_width um along its $edge pin edge"
}

# ============================================================================
# Pins and partitions
# ============================================================================

proc side_of {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

proc pin_layer {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [[$box getTechLayer] getName]
        }
    }
    return none
}

# Pins on one layer of one edge stand at least two tracks apart
set positions {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box  [$bterm getBBox]
    set side [side_of $bterm]
    if {$side in {north south}} {
        set position [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
        set position [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    dict lappend positions "$side [pin_layer $bterm]" [list $position [$bterm getName]]
}
dict for {key pins} $positions {
    lassign $key side layer
    if {$layer eq "none"} continue
    set minimum [expr {2 * [[[ord::get_db_tech] findLayer $layer] getPitch]}]
    set previous {}
    foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin position name
        if {[llength $previous]} {
            lassign $previous last last_name
            expect {$position - $last >= $minimum} \
                "pins $last_name and $name on $layer are [um [expr {$position - $last}]] um apart"
        }
        set previous $pin
    }
}

if {$level_kind eq "partition"} {
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        expect {[side_of $bterm] eq "north"} "pin $name is on the [side_of $bterm] edge, not north"
        expect {[pin_layer $bterm] in $pin_layers} "pin $name is on [pin_layer $bterm], not $pin_layers"
    }
} else {
    set width  [um [$die dx]]
    set height [um [$die dy]]
    expect {$width / $height >= 1.8 && $width / $height <= 2.2} \
        "die is [format %.1f $width] x [format %.1f $height] um, not near 2:1 with the long edge north"

    set west_patterns {ahb_* fab_clk fab_rst_n core_rst_n scan_*}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set side [side_of $bterm]
        set west 0
        foreach pattern $west_patterns {
            if {[string match $pattern $name]} {
                set west 1
            }
        }
        if {$west} {
            expect {$side eq "west"} "pin $name is on the $side edge, not west"
            expect {[pin_layer $bterm] in $west_pin_layers} "pin $name is on [pin_layer $bterm], not $west_pin_layers"
        } else {
            expect {$side eq "north"} "pin $name is on the $side edge, not north"
            expect {[pin_layer $bterm] in $pin_layers} "pin $name is on [pin_layer $bterm], not $pin_layers"
        }
    }

    # Partitions in their row, lanes 2 and 3 mirrored, channels at most 12 um
    set expected {u_lane0 R0 u_lane1 R0 u_packetizer R0 u_lane2 MY u_lane3 MY}
    set previous_east ""
    foreach {name orientation} $expected {
        set inst [$block findInst $name]
        expect {$inst ne "NULL"} "partition $name is missing"
        if {$inst eq "NULL"} continue
        expect {[$inst getOrient] eq $orientation} "$name is [$inst getOrient], not $orientation"
        set box [$inst getBBox]
        if {$previous_east ne "" && $name ne "u_packetizer"} {
            set channel [um [expr {[$box xMin] - $previous_east}]]
            expect {$channel > 0 && $channel <= 12.0} "channel west of $name is [format %.2f $channel] um"
        }
        set span($name) [list [um [$box xMin]] [um [$box xMax]]]
        set previous_east [$box xMax]
    }

    # Dump slots over the lanes that take them, the egress link over the
    # packetizer and core_clk at the centre of the north edge
    foreach lane {0 1 2 3} {
        if {![info exists span(u_lane$lane)]} continue
        lassign $span(u_lane$lane) west east
        for {set bit [expr {128 * $lane}]} {$bit < 128 * $lane + 128} {incr bit} {
            set bterm [$block findBTerm "dump_data\[$bit\]"]
            set x [um [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]]
            expect {$x >= $west && $x <= $east} "dump_data\[$bit\] at $x um is not over u_lane$lane"
        }
    }
    if {[info exists span(u_packetizer)]} {
        lassign $span(u_packetizer) west east
        foreach bterm [$block getBTerms] {
            if {![string match eg_* [$bterm getName]]} continue
            set x [um [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]]
            expect {$x >= $west && $x <= $east} "[$bterm getName] at $x um is not over u_packetizer"
        }
    }
    set clock_box [[$block findBTerm core_clk] getBBox]
    set clock_x [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
    expect {abs($clock_x - $width / 2) <= 0.02 * $width} "core_clk at $clock_x um is not at the north centre"
}

# ============================================================================
# Scan chains
# ============================================================================

# Before stitching, the scan flops and the planned chains must give at most
# max_chain_length flops a chain; every other flop is a listed synchronizer.
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[string match DFF* $master]} {
        set listed 0
        foreach pattern $unscanned_flops {
            if {[string match $pattern [$inst getName]]} {
                set listed 1
            }
        }
        expect {$listed} "flop [$inst getName] is neither a scan flop nor a listed synchronizer"
    }
}
set chain_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
set own_chains  $scan_chains
expect {$scan_flops > 0} "no scan flops"
expect {$level_kind eq "top" || $chain_ports == $own_chains} "$chain_ports scan_in ports against $own_chains planned chains"
set longest [expr {($scan_flops + $own_chains - 1) / $own_chains}]
expect {$longest <= $max_chain_length} \
    "$scan_flops scan flops in $own_chains chains make chains of $longest, over $max_chain_length"

# ============================================================================
# Routing layers
# ============================================================================

# The flow's routing range and the grid's top layer against the limits
set limits_file signoff/$level.limits.toml
set handle [open $limits_file]
set limits [read $handle]
close $handle
regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
expect {[info exists top_layer] && [info exists top_supply_layer]} "no routing layers in $limits_file"

if {[info exists top_layer]} {
    set flow_top [lindex [split $signal_layers -] 1]
    expect {$flow_top eq $top_layer} "flow routes signals to $flow_top, limits say $top_layer"
    set highest [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set layer [pin_layer $bterm]
        expect {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= $highest} \
            "pin [$bterm getName] on $layer is above $top_layer"
    }
}
if {[info exists top_supply_layer]} {
    set highest [[[ord::get_db_tech] findLayer $top_supply_layer] getRoutingLevel]
    set grid_top 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $grid_top} {
                    set grid_top [$layer getRoutingLevel]
                }
            }
        }
    }
    expect {$grid_top > 0 && $grid_top <= $highest} "power grid reaches routing level $grid_top, above $top_supply_layer"
}

# ============================================================================
# Verdict
# ============================================================================

set report $report_dir/check_floorplan.rpt
file mkdir $report_dir
set handle [open $report w]
puts $handle "$database: $checked checks, [llength $failures] failed"
foreach failure $failures {
    puts $handle "FAIL $failure"
}
close $handle

puts "check_floorplan: $database, $scan_flops scan flops, $checked checks, [llength $failures] failed"
foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
