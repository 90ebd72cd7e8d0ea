# ============================================================================
# clock_tree.tcl : queries on a built clock tree, shared by the balancing steps
# ============================================================================

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ============================================================================
# Tree queries
# ============================================================================

# Centre of an instance terminal, a port or an instance, in um
proc object_centre {object} {
    global dbu
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc cell_centre {cell} {
    return [object_centre [sta::sta_to_db_inst $cell]]
}

proc distance {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc clock_input {cell} {
    if {[string match ICG* [get_property $cell ref_name]]} {
        return [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
    }
    return [get_pins -of_objects $cell -filter "direction==input"]
}

proc clock_output {cell} {
    return [get_pins -quiet -of_objects $cell -filter "direction==output"]
}

# The tree's dummy loads leave their outputs unconnected
proc output_loads {cell} {
    set output [clock_output $cell]
    if {![llength $output]} {
        return {}
    }
    set net [get_nets -quiet -of_objects $output]
    if {$net in {"" NULL}} {
        return {}
    }
    return [get_pins -quiet -of_objects $net -filter "direction==input"]
}

# Repeaters that repair_clock_nets puts on a long leaf net are part of
# that net's wire, not leaves of their own
proc is_repeater {name} {
    return [regexp {^(wire|max_length)[0-9]+$} $name]
}

# Loads of a clock cell split into the top's register clock pins and the
# clock cells below. Macros are left out, and so are the tree's dummy
# loads, whose outputs drive nothing.
proc clock_fanout {cell} {
    global sram_masters partitions
    set sinks {}
    set cells {}
    foreach pin [output_loads $cell] {
        set load [get_cells -of_objects $pin]
        if {[get_property $load ref_name] in [concat $sram_masters $partitions]} continue
        if {[get_property $pin is_register_clock]} {
            lappend sinks $pin
        } elseif {[llength [output_loads $load]]} {
            lappend cells $load
        }
    }
    return [list $sinks $cells]
}

# The top's tree from the clock port down, parents first: each clock cell
# with its parent, its gated clock (the nearest clock gate above it, or the
# port), the register clock pins that it drives and the clock cells below
proc walk_tree {port_net} {
    global tree_parent tree_family tree_sinks tree_children tree_cells
    array unset tree_parent
    array unset tree_family
    array unset tree_sinks
    array unset tree_children
    set tree_cells {}
    set queue {}
    foreach pin [get_pins -quiet -of_objects $port_net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[string match partition_clock_buffer* $name] || ![llength [output_loads $cell]]} continue
        set tree_parent($name) ""
        set tree_family($name) port
        lappend queue $cell
    }
    while {[llength $queue]} {
        set queue [lassign $queue cell]
        set name  [get_full_name $cell]
        lappend tree_cells $name
        lassign [clock_fanout $cell] sinks cells
        set tree_sinks($name)    $sinks
        set tree_children($name) {}
        set family [expr {[string match ICG* [get_property $cell ref_name]] ? $name : $tree_family($name)}]
        foreach child $cells {
            set child_name [get_full_name $child]
            set tree_parent($child_name) $name
            set tree_family($child_name) $family
            lappend tree_children($name) $child_name
            lappend queue $child
        }
    }
}

proc subtree_sinks {name} {
    global tree_sinks tree_children
    set sinks $tree_sinks($name)
    foreach child $tree_children($name) {
        lappend sinks {*}[subtree_sinks $child]
    }
    return $sinks
}
